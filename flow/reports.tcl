# worst and total negative slack of each corner
proc report_corners {} {
    puts [format "%-6s %-6s %9s %10s %6s" corner check worst total ends]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [lsort -real [lmap end [find_timing_paths -scene $corner -path_delay $delay -group_path_count 1] {
                get_property $end slack }]] 0]
            set failing [find_timing_paths -scene $corner -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
            puts [format "%-6s %-6s %9.3f %10.3f %6d" $corner $check \
                $worst $total [llength $failing]]
        }
    }
}

# hold buffers are named hold and a number by the repair
proc report_hold_share {block} {
    set cell_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "hold buffers: %d cells, %.0f of %.0f um2 of standard cells, %.2f%%" \
        $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}

proc write_path_reports {folder} {
    file mkdir $folder
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $folder/setup_ends.txt
    report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $folder/hold_ends.txt
    report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $folder/setup_worst.txt
    report_checks -path_delay min -digits 3 -fields {slew cap fanout} > $folder/hold_worst.txt
}
