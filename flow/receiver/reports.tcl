source flow/reports.tcl
source flow/clocks.tcl

# clock arrival at the tracker pins and the top's own sinks, for each scene of the functional mode
proc report_receiver_insertion {} {
    set srams [get_cells -filter "ref_name =~ $::sram_master"]
    set sram_pins [get_pins -of_objects $srams -filter "name == A_CLK"]
    set tracker_pins [get_pins u_tracker_*/clk_sys]
    set flop_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk_sys] {
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {$master eq $::sram_master || $master eq $::tracker_master || [get_property $inst is_clock_gate]} continue
        lappend flop_pins $pin
    }
    puts "clock insertion from the clk_sys pin, ns, without derates"
    puts [format "%-10s %-16s %6s %7s %7s %7s" scene sinks count min mean max]
    foreach scene [scene_names] {
        if {![string match func_* $scene]} continue
        foreach {label pins} [list "tracker pins" $tracker_pins flops $flop_pins "SRAM clocks" $sram_pins] {
            set times [clock_arrivals $pins $scene]
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%-10s %-16s %6d %7.3f %7.3f %7.3f" $scene $label [llength $times] \
                [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        }
        foreach pin $tracker_pins {
            puts [format "%-10s %-16s %7.3f" $scene [get_full_name $pin] [lindex [clock_arrivals [list $pin] $scene] 0]]
        }
    }
}

# before the tree, hold is left to the clock tree stage
proc report_setup {} {
    puts [format "%-10s %9s %10s %6s" scene worst total ends]
    foreach scene [scene_names] {
        set worst [lindex [lsort -real [lmap end [find_timing_paths -scene $scene -path_delay max -group_path_count 1] {
            get_property $end slack }]] 0]
        set failing [find_timing_paths -scene $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
        puts [format "%-10s %9.3f %10.3f %6d" $scene $worst $total [llength $failing]]
    }
}

proc report_stage {reports} {
    report_corners
    report_hold_share [ord::get_db_block]
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    foreach scene [scene_names] {
        report_checks -scene $scene -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup_ends_$scene.txt
        report_checks -scene $scene -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold_ends_$scene.txt
        report_checks -scene $scene -path_delay max -digits 3 -fields {slew cap fanout} > $reports/setup_worst_$scene.txt
        report_checks -scene $scene -path_delay min -digits 3 -fields {slew cap fanout} > $reports/hold_worst_$scene.txt
    }
}
