source scripts/handoff_report.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
if {![dict exists $corner_libraries $corner]} { fail "no corner $corner" }
if {$level ni {tracker receiver}} { fail "no level $level" }

# libraries of the corner
foreach name [dict get $corner_libraries $corner] {
    read_liberty $platform/lib/$name.lib
}

# netlists and parasitics, both levels linked as one design for the receiver
read_verilog [input HANDOFF_TRACKER_NETLIST]
if {$level eq "tracker"} {
    link_design tracker
    read_spef [input HANDOFF_TRACKER_SPEF]
} else {
    read_verilog [input HANDOFF_RECEIVER_NETLIST]
    link_design -hier receiver
    read_spef [input HANDOFF_RECEIVER_SPEF]
    set instances [lmap cell [get_cells -quiet -filter "ref_name == tracker" *] { get_full_name $cell }]
    if {[llength $instances] != 4} { fail "the receiver holds [llength $instances] tracker instances, not 4" }
    foreach instance $instances {
        read_spef -path $instance [input HANDOFF_TRACKER_SPEF]
    }
}

proc slack_figures {} {
    set figures {}
    foreach {side name} {max setup min hold} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        if {![string is double -strict $worst] || ![string is double -strict $total]} { fail "no $name slack was found" }
        dict set figures $name [format %.4f $worst]
        dict set figures ${name}_total [format %.4f $total]
    }
    return $figures
}

# warnings of a constraint file without its name and line, so that two files compare
proc warnings_of {messages} {
    set found {}
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING [^]]+\] (.*)$} $line -> text]} {
            lappend found [regsub {^\S+ line \d+, } $text ""]
        }
    }
    return [lsort -unique $found]
}
