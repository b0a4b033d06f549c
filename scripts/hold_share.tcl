source scripts/checks.tcl
set level $::env(CHECK_LEVEL)
set limit 10.0

if {$level eq "tracker"} {
    set layout [input CHECK_TRACKER_LAYOUT]
    read_libraries slow
    read_layout $layout
} elseif {$level eq "receiver"} {
    set layout [input CHECK_RECEIVER_LAYOUT]
    read_libraries slow
    if {[file extension $layout] eq ".odb"} {
        read_layout $layout
    } else {
        read_layout $layout [input CHECK_TRACKER_LEF]
    }
} else {
    cannot_run "CHECK_LEVEL is $level, not tracker or receiver"
}
set block [ord::get_db_block]

# hold repair follows the clock tree, so a layout without one has had none
set sinks [all_registers -edge_triggered -clock_pins]
if {![llength $sinks]} { cannot_run "the layout has no registers" }
set loose [unbuffered $sinks]
if {[llength $loose]} {
    cannot_run "no tree, so no hold repair yet: [llength $loose] of [llength $sinks] register clock pins have no clock buffer before them"
}

# the repair names each cell that it inserts hold and a number
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + [area $master]}]
    }
}
if {$cell_area == 0} { cannot_run "the layout has no standard cells" }
set um2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
set share [expr {100.0 * $hold_area / $cell_area}]
say "hold buffers: $level, $hold_cells cells"
result hold_share [expr {$share < $limit}] [format "%.0f of %.0f um2 of standard cells, %.2f%%, under %.0f%%" \
    [expr {$hold_area / $um2}] [expr {$cell_area / $um2}] $share $limit]
finish
