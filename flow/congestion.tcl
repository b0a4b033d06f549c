set corners {slow fast}
set ::clock_tree_built 1

# setup and layer adjustments of the level's own global route
if {$::env(FLOW_LEVEL) eq "receiver"} {
    set modes {func shift}
    source flow/receiver/setup.tcl
    source flow/receiver/parasitics.tcl
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set adjustments $routing_adjustments
} else {
    source flow/setup.tcl
    source flow/parasitics.tcl
    # the tracker's stage sets its adjustments inline, so they are read from there
    set in [open flow/groute.tcl]
    set adjustments {}
    foreach line [split [read $in] \n] {
        if {[regexp {^set_global_routing_layer_adjustment (\S+) (\S+)$} $line -> layer adjustment]} {
            lappend adjustments $layer $adjustment
        }
    }
    close $in
    if {![llength $adjustments]} { error "flow/groute.tcl: no layer adjustment found" }
}
set block [ord::get_db_block]
scale_estimates
file mkdir $stage_out

# signal wires, in memory only
# the router skips every net that has wires and takes their metal as used capacity, so it would
# route nothing; without the wires it routes every net from its pins, as the flow's stage did
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
}
puts "signal nets unwired: $unwired"

# a route that stores no marker leaves the earlier route's markers in its report, so they go first
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
    puts "earlier global-route markers removed: [$old_markers getMarkerCount]"
    odb::dbMarkerCategory_destroy $old_markers
}

# full global route
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
with_output_to_variable messages {
    set failed [catch {global_route -congestion_report_file $stage_out/congestion.rpt -verbose} route_error]
}
puts $messages
if {$failed} { error "global route: $route_error" }
if {[string match "*GRT-1279*" $messages]} { error "the congestion report holds markers of an earlier route" }

# the router's own counts
if {![regexp {GRT-0014\] Routed nets: (\d+)} $messages -> routed]} { error "no count of routed nets" }
if {$routed == 0 || $routed < $unwired} { error "$routed nets routed of the $unwired unwired" }
if {![regexp {GRT-0020\] Min routing layer: (\S+)} $messages -> min_layer]
    || ![regexp {GRT-0021\] Max routing layer: (\S+)} $messages -> max_layer]} {
    error "no routing layers in the router's messages"
}

# usage and overflow by layer
set lines [split $messages \n]
set start [lsearch -regexp $lines {GRT-0096\]}]
if {$start < 0} { error "no congestion table (GRT-0096)" }
set table {}
set rows {}
foreach line [lrange $lines $start+1 end] {
    lappend table $line
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$} [string trim $line] \
            -> name resource demand usage horizontal vertical overflow]} {
        dict set rows $name [list $resource $demand $overflow]
        if {$name eq "Total"} break
    } elseif {![regexp {^(Layer\s+Resource|-+$)} [string trim $line]]} {
        error "unread line in the congestion table: $line"
    }
}
if {![dict exists $rows Total]} { error "the congestion table has no total" }
set tech [ord::get_db_tech]
set low [[$tech findLayer $min_layer] getRoutingLevel]
set high [[$tech findLayer $max_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high && ![dict exists $rows [$layer getName]]} {
        error "the congestion table has no row for [$layer getName]"
    }
}
set sums {0 0 0}
dict for {name row} $rows {
    if {$name eq "Total"} continue
    set sums [lmap sum $sums value $row { expr {$sum + $value} }]
}
if {$sums ne [dict get $rows Total]} {
    error "the layers sum to $sums, the total row gives [dict get $rows Total]"
}
set total [lindex [dict get $rows Total] 2]
if {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $messages -> tracks]
    && $tracks != $total} {
    error "the router gives $tracks tracks over, the table $total"
}

set out [open $stage_out/layers.txt w]
puts $out [join $table \n]
close $out
dict for {name row} $rows {
    if {$name ne "Total"} { puts "overflow $name [lindex $row 2]" }
}
puts "overflow total $total"
