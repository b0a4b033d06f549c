source scripts/checks.tcl
set target 53.0
set headroom 3.0

read_layout [input CHECK_TRACKER_LAYOUT]
set block [ord::get_db_block]
if {[$block getName] ne "tracker"} { cannot_run "the layout is [$block getName], not tracker" }

# standard cells without fill, decap and taps, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[logic_cell $master]} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area == 0} { cannot_run "the layout has no core" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set um2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
say [format "utilization: %.0f um2 of standard cells and %.0f um2 of macros in a core of %.0f um2" \
    [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] [expr {$core_area / $um2}]]

# the target is that of the routed partition
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
result routed $routed [expr {$routed ? "signal nets carry wires" : "no signal net carries a wire"}]
result utilization [expr {$utilization >= $target && $utilization <= $target + $headroom}] \
    [format "%.2f%%, target %.0f%% to %.0f%%" $utilization $target [expr {$target + $headroom}]]
finish
