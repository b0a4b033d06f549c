source scripts/checks.tcl

if {![info exists ::env(POWER_REPORT)] || $::env(POWER_REPORT) eq ""} { cannot_run "POWER_REPORT is not set" }
set report $::env(POWER_REPORT)
file mkdir [file dirname $report]
file delete $report
set ::env(CHECK_REPORT) $report
set run_name [file rootname [file tail $report]]
if {[info exists ::env(POWER_RUN)] && $::env(POWER_RUN) ne ""} { set run_name $::env(POWER_RUN) }
say "run: $run_name"

set layout [input POWER_LAYOUT]
set activity_file [input POWER_ACTIVITY]
set sdc [input POWER_SDC]
if {![info exists ::env(POWER_SCOPE)] || $::env(POWER_SCOPE) eq ""} { cannot_run "POWER_SCOPE is not set" }
set scope $::env(POWER_SCOPE)
set wires estimate
if {[info exists ::env(POWER_WIRES)] && $::env(POWER_WIRES) ne ""} { set wires $::env(POWER_WIRES) }
if {$wires ni {estimate extract}} { cannot_run "POWER_WIRES is $wires, not estimate or extract" }

# typical corner
dict set corner_libraries typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
read_libraries typ
read_layout $layout
set block [ord::get_db_block]
if {[$block getName] ne "tracker"} { cannot_run "the layout is [$block getName], not tracker" }

# functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
if {![llength [all_clocks]]} { cannot_run "$sdc defines no clock" }

# the tree builder marks the nets of the tree as clock nets; a layout without them has no tree yet,
# so its clocks stay ideal as in the flow's placement
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
if {$clock_nets} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    say "clock tree: $clock_nets clock nets, clocks propagated"
} else {
    say "clock tree: none, clocks ideal"
}

# wires
set corners typ
source flow/parasitics.tcl
if {$wires eq "estimate"} {
    scale_estimates
    estimate_parasitics -placement
    say "wires: estimated from the placement"
} else {
    extract_corners [file rootname $report].spef
    say "wires: extracted from the routes"
}

# activity file: the nets of one instance, as the simulator writes them
set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
set in [open $activity_file]
set open_groups {}
set instance_path {}
set found 0
set activities [dict create]
set duration 0
set timescale 0
set number 0
while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq ")"} {
        if {![llength $open_groups]} { cannot_run "$activity_file line $number closes a group that was never opened" }
        if {[lindex $open_groups end] eq "INSTANCE"} { set instance_path [lrange $instance_path 0 end-1] }
        set open_groups [lrange $open_groups 0 end-1]
    } elseif {$line in {(SAIFILE (NET}} {
        lappend open_groups [string range $line 1 end]
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend open_groups INSTANCE
        lappend instance_path [string map {\\ {}} $name]
        if {[join $instance_path /] eq $scope} { set found 1 }
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\M[^()]*\)$} $line]} {
    } elseif {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\)$} $line -> value unit]} {
        set timescale [expr {$value * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)$} $line -> value]} {
        set duration $value
    } elseif {[regexp {^\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TC|TB|IG)\s+[0-9]+\))+)\)$} $line -> name fields]} {
        if {[lindex $open_groups end] ne "NET"} { cannot_run "$activity_file line $number lists a net outside a NET group" }
        if {[join $instance_path /] ne $scope} continue
        set counts [dict create T0 0 T1 0 TC 0]
        foreach {-> key value} [regexp -all -inline {\((\w+)\s+([0-9]+)\)} $fields] { dict set counts $key $value }
        dict set activities [string map {\\ {}} $name] $counts
    } else {
        cannot_run "$activity_file line $number is not understood: $line"
    }
}
close $in
if {[llength $open_groups]} { cannot_run "$activity_file ends inside a group" }
if {!$found} { cannot_run "$activity_file holds no instance $scope" }
if {$duration <= 0 || $timescale <= 0} { cannot_run "$activity_file gives no duration or time scale" }
if {![dict size $activities]} { cannot_run "$activity_file lists no net of $scope" }
set duration [expr {$duration * $timescale}]
say [format "activity: %s, instance %s, %.0f ns, %d nets" $activity_file $scope $duration [dict size $activities]]

# layout nets by their plain names, as the simulator names them
set layout_nets [dict create]
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $layout_nets $name]} { cannot_run "two nets of the layout are both named $name" }
    dict set layout_nets $name $net
}

# generated net names recur between netlists, so a file simulated from another netlist can still
# match most names; a buffer or an inverter must switch as often as its input
set checked 0
set agreeing 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
    set counts {}
    foreach direction {isInputSignal isOutputSignal} {
        foreach iterm [$inst getITerms] {
            if {![$iterm $direction] || [$iterm getNet] eq "NULL"} continue
            set name [string map {\\ {}} [[$iterm getNet] getName]]
            if {[dict exists $activities $name]} { lappend counts [dict get $activities $name TC] }
        }
    }
    if {[llength $counts] != 2} continue
    incr checked
    if {abs([lindex $counts 0] - [lindex $counts 1]) <= 2} { incr agreeing }
}
say "buffers and inverters switching as their inputs: $agreeing of $checked"
if {!$checked || $agreeing < 0.98 * $checked} {
    cannot_run "$activity_file was not simulated from this layout's netlist"
}

# every pin of a net switches as the net did
set annotated 0
set missing {}
dict for {name counts} $activities {
    if {![dict exists $layout_nets $name]} {
        lappend missing $name
        continue
    }
    set pins [get_pins -quiet -of_objects [dict get $layout_nets $name]]
    if {![llength $pins]} continue
    set known [expr {[dict get $counts T0] + [dict get $counts T1]}]
    set duty [expr {$known > 0 ? double([dict get $counts T1]) / $known : 0.5}]
    set density [expr {[dict get $counts TC] / $duration}]
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated
}
set signal_nets 0
set unannotated {}
dict for {name net} $layout_nets {
    if {[$net is_power] || [$net is_ground]} continue
    incr signal_nets
    if {![dict exists $activities $name]} { lappend unannotated $name }
}
say "nets with activity: $annotated of $signal_nets signal nets of the layout"
say "nets of the layout without activity: [llength $unannotated] (their activity is propagated)"
say "nets of the activity file not in the layout: [llength $missing]"
foreach name [lrange [lsort $unannotated] 0 19] { puts "  without activity: $name" }
foreach name [lrange [lsort $missing] 0 19] { puts "  not in the layout: $name" }

# a layout whose nets mostly lack activity was simulated from another netlist or scope
if {$annotated < 0.8 * $signal_nets} {
    cannot_run "only $annotated of $signal_nets signal nets have activity from $activity_file"
}

# power by kind
# design_power gives internal, switching, leakage and total power of the whole design and then of
# each group, in watts
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} { cannot_run "the power calculation gave [llength $power] figures, not 24" }
set kinds {total sequential combinational {clock tree} macro pad}
say ""
say [format "%-16s %10s %10s %10s %10s" "kind (mW)" internal switching leakage total]
foreach at {1 3 2 4 5 0} {
    set line [format "%-16s" [lindex $kinds $at]]
    foreach figure [lrange $power [expr {4 * $at}] [expr {4 * $at + 3}]] {
        append line [format " %10.4f" [expr {1e3 * $figure}]]
    }
    say $line
}
if {[lindex $power 3] <= 0} { cannot_run "the total power is not above zero" }

report_power -digits 5
