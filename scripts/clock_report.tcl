source scripts/checks.tcl
set form $::env(CLOCK_FORM)
set corner $::env(CHECK_CORNER)
set insertion_limit 5.1
set skew_limit 0.8

# budget windows without derates, from the clk_sys pin unless inside a tracker (Clocking, Budget)
set budgets {
    1.x {
        slow {
            tracker_pin {1.17 1.27} tracker_flops {1.13 1.38} tracker_srams {1.06 1.14}
            flops {2.23 2.77} top_flops {2.44 2.77} top_srams {2.34 2.50} sram_lead {0.00 0.30}
            hop {-0.55 0.55} insertion {0.00 2.77} spread {0.00 0.54}
        }
        fast {
            tracker_pin {0.46 0.52} tracker_flops {0.47 0.60} tracker_srams {0.43 0.49}
            flops {0.89 1.15} top_flops {0.99 1.15} top_srams {0.94 1.02} sram_lead {0.00 0.15}
            hop {-0.30 0.30} insertion {0.00 1.15} spread {0.00 0.26}
        }
    }
    2.0 {
        slow {
            tracker_pin {1.06 1.15} tracker_flops {1.24 1.48} tracker_srams {1.17 1.26}
            flops {2.23 2.75} top_flops {2.39 2.75} top_srams {2.29 2.45} sram_lead {0.00 0.35}
            hop {-0.55 0.55} insertion {0.00 2.75} spread {0.00 0.52}
        }
        fast {
            tracker_pin {0.46 0.52} tracker_flops {0.51 0.62} tracker_srams {0.47 0.52}
            flops {0.93 1.17} top_flops {1.00 1.17} top_srams {0.95 1.04} sram_lead {0.00 0.15}
            hop {-0.30 0.30} insertion {0.00 1.17} spread {0.00 0.24}
        }
    }
    2.1 {
        slow {
            tracker_pin {0.92 1.00} tracker_flops {1.18 1.46} tracker_srams {1.13 1.21}
            flops {2.05 2.61} top_flops {2.28 2.61} top_srams {2.14 2.37} sram_lead {0.00 0.30}
            hop {-0.55 0.55} insertion {0.00 2.61} spread {0.00 0.56}
        }
        fast {
            tracker_pin {0.40 0.47} tracker_flops {0.49 0.63} tracker_srams {0.45 0.52}
            flops {0.85 1.13} top_flops {0.94 1.13} top_srams {0.91 1.03} sram_lead {0.00 0.15}
            hop {-0.30 0.30} insertion {0.00 1.13} spread {0.00 0.28}
        }
    }
    2.2 {
        slow {
            tracker_pin {1.13 1.23} tracker_flops {1.32 1.58} tracker_srams {1.23 1.32}
            flops {2.36 2.88} top_flops {2.59 2.88} top_srams {2.47 2.66} sram_lead {0.00 0.30}
            hop {-0.55 0.55} insertion {0.00 2.88} spread {0.00 0.52}
        }
        fast {
            tracker_pin {0.48 0.54} tracker_flops {0.54 0.68} tracker_srams {0.51 0.57}
            flops {0.99 1.24} top_flops {1.08 1.24} top_srams {1.05 1.15} sram_lead {0.00 0.15}
            hop {-0.30 0.30} insertion {0.00 1.24} spread {0.00 0.25}
        }
    }
    2.3 {
        slow {
            tracker_pin {1.12 1.21} tracker_flops {1.41 1.69} tracker_srams {1.34 1.45}
            flops {2.46 2.94} top_flops {2.64 2.94} top_srams {2.54 2.68} sram_lead {0.00 0.30}
            hop {-0.55 0.55} insertion {0.00 2.94} spread {0.00 0.48}
        }
        fast {
            tracker_pin {0.47 0.54} tracker_flops {0.56 0.70} tracker_srams {0.55 0.62}
            flops {1.02 1.26} top_flops {1.10 1.26} top_srams {1.06 1.15} sram_lead {0.00 0.15}
            hop {-0.30 0.30} insertion {0.00 1.26} spread {0.00 0.24}
        }
    }
}
set budget_name [expr {[info exists ::env(CLOCK_BUDGET)] ? $::env(CLOCK_BUDGET) : "1.x"}]
if {![dict exists $budgets $budget_name]} { cannot_run "no clock budget named $budget_name" }
set budget [dict get $budgets $budget_name]
if {![dict exists $budget $corner]} { cannot_run "no budget for the $corner corner" }
set windows [dict get $budget $corner]

# design and parasitics
set instances {}
if {$form eq "flat"} {
    set instances [read_flat $corner]
    set sdc [input CHECK_RECEIVER_SDC]
} elseif {$form eq "tracker"} {
    read_libraries $corner
    read_layout [input CHECK_TRACKER_LAYOUT]
    set sdc [input CHECK_TRACKER_SDC]
} elseif {$form eq "receiver"} {
    read_libraries $corner [input CHECK_TRACKER_LIB_$corner]
    set layout [input CHECK_RECEIVER_LAYOUT]
    if {[file extension $layout] eq ".odb"} {
        read_layout $layout
    } else {
        read_layout $layout [input CHECK_TRACKER_LEF]
    }
    set sdc [input CHECK_RECEIVER_SDC]
    set instances [lsort [lmap instance [get_cells -quiet -filter "ref_name == tracker" *] { get_full_name $instance }]]
    if {[llength $instances] != 4} { cannot_run "the top holds [llength $instances] tracker instances, not 4" }
} else {
    cannot_run "CLOCK_FORM is $form, not tracker, receiver or flat"
}
# a level alone reads its extracted parasitics where they are named, and estimates them otherwise
if {$form ne "flat"} {
    set spef_name [expr {$form eq "tracker" ? "CHECK_TRACKER_SPEF_$corner" : "CHECK_RECEIVER_SPEF_$corner"}]
    if {[info exists ::env($spef_name)] && $::env($spef_name) ne ""} {
        read_spef [input $spef_name]
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        say "note  parasitics estimated from the placement"
    }
}
read_constraints $sdc func

# the tree must reach every sink through clock buffers
lassign [clock_sinks clk_sys] flops srams
set sinks [concat $flops $srams]
if {![llength $sinks]} { cannot_run "clk_sys reaches no flop or SRAM" }
set clock_pins $sinks
if {$form eq "receiver"} {
    foreach instance $instances { lappend clock_pins [get_pins $instance/clk_sys] }
}
set loose [unbuffered $clock_pins]
if {[llength $loose]} {
    cannot_run "no tree: [llength $loose] of [llength $clock_pins] clk_sys clock pins have no clock buffer before them, such as [get_full_name [lindex $loose 0]]"
}
say "tree: [llength $flops] flops and [llength $srams] SRAM clock pins of clk_sys, each behind a clock buffer"

proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} { cannot_run "the clock does not reach [get_full_name $pin]" }
    return $time
}

# flat limits, with the constraints' derates
set derated_late [dict create]
set derated_early [dict create]
foreach pin $sinks {
    dict set derated_late [get_full_name $pin] [arrival $pin max]
    dict set derated_early [get_full_name $pin] [arrival $pin min]
}
set late [dict values $derated_late]
set early [dict values $derated_early]
set derated_insertion [tcl::mathfunc::max {*}$late]
set derated_skew [expr {$derated_insertion - [tcl::mathfunc::min {*}$early]}]

# budget figures without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [dict create]
foreach pin $sinks { dict set plain [get_full_name $pin] [arrival $pin max] }
set plain_insertion [tcl::mathfunc::max {*}[dict values $plain]]
set plain_skew [expr {$plain_insertion - [tcl::mathfunc::min {*}[dict values $plain]]}]

say "clock report: $form, $corner corner, func mode, ns from the clk_sys pin"
say [format "%-24s %6s %7s %7s %7s   %s" sinks count min mean max "budget window"]

# a row of arrivals against its window; a tracker alone counts from its own clock pin
proc line {label values key} {
    lassign [dict get $::windows $key] least most
    set window [format "%.2f to %.2f" $least $most]
    if {![llength $values]} {
        say [format "%-24s %6d" $label 0]
        result "window $label" 0 "no sink"
        return
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "%-24s %6d %7.3f %7.3f %7.3f   %s" $label [llength $values] $low $mean $high $window]
    result "window $label" [expr {$low >= $least - 5e-4 && $high <= $most + 5e-4}] \
        [format "%.3f to %.3f ns, window %s" $low $high $window]
}

# per tracker instance: the top's latency to its clock pin, then the insertion inside it
set sram_names [lmap pin $srams { get_full_name $pin }]
foreach instance $instances {
    set pin_time [arrival [get_pins $instance/clk_sys] max]
    line "$instance pin" [list $pin_time] tracker_pin
    if {$form ne "flat"} continue
    set inside_flops {}
    set inside_srams {}
    dict for {name time} $plain {
        if {[string first $instance/ $name] != 0} continue
        if {$name in $sram_names} {
            lappend inside_srams [expr {$time - $pin_time}]
        } else {
            lappend inside_flops [expr {$time - $pin_time}]
        }
    }
    line "$instance flops" $inside_flops tracker_flops
    line "$instance SRAMs" $inside_srams tracker_srams
}

# the sinks of the level itself
set own_flops {}
set own_srams {}
dict for {name time} $plain {
    set inside 0
    foreach instance $instances {
        if {[string first $instance/ $name] == 0} { set inside 1 }
    }
    if {$inside} continue
    if {$name in $sram_names} { lappend own_srams $time } else { lappend own_flops $time }
}
if {$form eq "tracker"} {
    line "flops" $own_flops tracker_flops
    line "SRAMs" $own_srams tracker_srams
} else {
    line "top flops" $own_flops top_flops
    line "top SRAMs" $own_srams top_srams
}
if {$form eq "flat"} {
    line "all sinks" [dict values $plain] flops
}

# clock pins of the registers behind a set of start or end pins
proc register_clocks {pins} {
    set names {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set instance [get_property $pin instance]
        foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock"] {
            set name [get_full_name $clock_pin]
            if {[dict exists $::plain $name] && $name ni $names} { lappend names $name }
        }
    }
    return $names
}

proc earliest {names} {
    tcl::mathfunc::min {*}[lmap name $names { dict get $::plain $name }]
}

# each SRAM ahead of the registers that launch its inputs and of those that capture its read data
set input_leads {}
set output_leads {}
foreach pin $srams {
    set instance [get_property $pin instance]
    set sram_time [dict get $plain [get_full_name $pin]]
    set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
    set launches [register_clocks [get_fanin -to $inputs -startpoints_only]]
    set launches [lsearch -all -inline -not -exact $launches [get_full_name $pin]]
    set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
    set captures [register_clocks [get_fanout -from $outputs -endpoints_only]]
    if {![llength $launches]} { cannot_run "no register launches the inputs of [get_full_name $instance]" }
    if {![llength $captures]} { cannot_run "no register captures the read data of [get_full_name $instance]" }
    lappend input_leads [expr {[earliest $launches] - $sram_time}]
    lappend output_leads [expr {[earliest $captures] - $sram_time}]
}
line "SRAM lead, inputs" $input_leads sram_lead
line "SRAM lead, read data" $output_leads sram_lead

# chain hops: the capture clock's late arrival against the launch clock's early one, with the
# derates, as the hold check of a hop sees them
if {$form eq "flat"} {
    set hops {}
    foreach instance $instances { lappend hops [get_pins $instance/res_in_*] }
    lappend hops [get_pins u_tracker_3/res_out_*]
    set differences {}
    foreach pins $hops {
        set launches [register_clocks [get_fanin -to $pins -startpoints_only]]
        set captures [register_clocks [get_fanout -from $pins -endpoints_only]]
        if {![llength $launches] || ![llength $captures]} { cannot_run "a chain hop has no registers at one end" }
        set latest_capture [tcl::mathfunc::max {*}[lmap name $captures { dict get $derated_late $name }]]
        set earliest_launch [tcl::mathfunc::min {*}[lmap name $launches { dict get $derated_early $name }]]
        lappend differences [expr {$latest_capture - $earliest_launch}]
    }
    line "hop clock difference" $differences hop
}

if {$form ne "flat"} {
    say "note  a level alone: the limits below hold for its own sinks, and only the flat form judges the whole domain"
}
result insertion [expr {$derated_insertion <= $insertion_limit}] \
    [format "%.3f ns with derates, %.3f without, at most %.1f" $derated_insertion $plain_insertion $insertion_limit]
result skew [expr {$derated_skew <= $skew_limit}] \
    [format "%.3f ns with derates, %.3f without, at most %.1f" $derated_skew $plain_skew $skew_limit]
if {$form eq "flat"} {
    line "insertion" [list $plain_insertion] insertion
    line "spread" [list $plain_skew] spread
}
finish
