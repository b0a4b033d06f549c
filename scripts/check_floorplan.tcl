set level $::env(FLOW_LEVEL)
source flow/$level.tcl
source flow/libraries.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
if {[info exists ::env(FLOORPLAN_EDIT)]} { source $::env(FLOORPLAN_EDIT) }

set failures 0
proc rule {name ok detail} {
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "fail  $name: $detail"
        incr ::failures
    }
}
proc um {value} { format %.2f [ord::dbu_to_microns $value] }

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

# utilization
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
lassign $utilization_band least most
rule utilization [expr {$utilization >= $least && $utilization <= $most}] \
    "[format %.1f [expr {100 * $utilization}]]% of the core, band [format %.0f [expr {100 * $least}]] to [format %.0f [expr {100 * $most}]]%"

# macros: count, orientation, face to face on the south edge, and the free north band
set orientations [lsort [lmap inst $macros { $inst getOrient }]]
rule macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] of $macro_count"
rule macro_orientation [expr {$orientations eq {MX R0}}] "orientations $orientations, expected MX below and R0 above"
set boxes [lsort -integer -index 1 [lmap inst $macros { set box [$inst getBBox]; list $inst [$box yMin] [$box yMax] [$box xMin] }]]
if {[llength $boxes] == 2} {
    lassign $boxes lower upper
    set gap [ord::dbu_to_microns [expr {[lindex $upper 1] - [lindex $lower 2]}]]
    rule macro_pair [expr {[[lindex $lower 0] getOrient] eq "MX" && [[lindex $upper 0] getOrient] eq "R0" && abs($gap - $macro_strip) < 0.01 && [lindex $lower 3] == [lindex $upper 3]}] \
        "lower [[lindex $lower 0] getOrient], upper [[lindex $upper 0] getOrient], strip $gap um"
    rule macro_south [expr {[lindex $lower 1] == [$core yMin]}] "lower memory at y [um [lindex $lower 1]], core edge [um [$core yMin]]"
}
set band_edge [expr {[$die yMax] - [ord::microns_to_dbu $north_band]}]
set intruders [lmap inst $macros { if {[[$inst getBBox] yMax] <= $band_edge} continue; $inst getName }]
rule north_band [expr {![llength $intruders]}] "macros reaching above y [um $band_edge]: [expr {[llength $intruders] ? $intruders : "none"}]"

# pins
set wrong_side {}
set placed {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set placed $name $x
    if {[$box yMax] != [$die yMax]} { lappend wrong_side $name }
}
rule pin_side [expr {![llength $wrong_side]}] "signal pins off the north edge: [expr {[llength $wrong_side] ? [lrange $wrong_side 0 5] : "none"}]"
set third [expr {[$die dx] / 3}]
set misplaced {}
dict for {name x} $placed {
    if {[string match res_out_* $name] && $x > $third} { lappend misplaced $name }
    if {[string match res_in_* $name] && $x < 2 * $third} { lappend misplaced $name }
    if {![string match res_* $name] && ($x < $third || $x > 2 * $third)} { lappend misplaced $name }
}
rule pin_order [expr {![llength $misplaced]}] "res_out west, res_in east, the rest between: [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "all in place"}]"
set unmatched {}
dict for {name x} $placed {
    if {![string match res_out_* $name]} continue
    set partner [string map {res_out_ res_in_} $name]
    if {![dict exists $placed $partner] || [dict get $placed $partner] != [$die xMax] - $x} { lappend unmatched $name }
}
rule pin_mirror [expr {![llength $unmatched]}] "res_out bits mirror res_in bits about the middle: [expr {[llength $unmatched] ? [lrange $unmatched 0 5] : "all"}]"

# layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
            if {[[$bterm getNet] getSigType] in {POWER GROUND} && [$layer getName] ne $supply_pin_layer} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
set high [lsort -unique $high]
rule layers [expr {[$block getMaxRoutingLayer] == $top_level && ![llength $high]}] \
    "routing up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], supply pins on $supply_pin_layer, nothing above $top_signal_layer: [expr {[llength $high] ? [lrange $high 0 5] : "none"}]"

# scan chains from each scan input to its output, through buffers and pairs of inverters
proc next_scan_cells {net} {
    set found {}
    set waiting [list $net 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverted]
        foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inverted] } }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend waiting [[$inst findITerm X] getNet] $inverted
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend waiting [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}
set chained {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set next [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [next_scan_cells [$port getNet]]}]
    set length 0
    while {1} {
        if {[llength $next] != 1} { lappend broken "chain $chain after $length cells"; break }
        lassign [lindex $next 0] cell inverted
        if {$inverted} { lappend broken "chain $chain inverts after $length cells"; break }
        if {$cell eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $cell] || [dict exists $chained $cell]} { lappend broken "chain $chain ends at $cell"; break }
        dict set chained $cell $chain
        incr length
        set next [next_scan_cells [[$cell findITerm Q] getNet]]
    }
    lappend lengths $length
}
set left_out 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained $inst]} { incr left_out }
}
rule scan_chains [expr {![llength $broken] && !$left_out && [llength $lengths] == $scan_chains}] \
    "lengths $lengths, scan flops outside a chain $left_out, breaks: [expr {[llength $broken] ? $broken : "none"}]"

puts "floorplan rules: [expr {$failures ? "$failures failed" : "all passed"}]"
if {$failures} { exit 1 }
