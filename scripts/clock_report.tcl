source scripts/checks.tcl
set form $::env(CLOCK_FORM)
set corner $::env(CHECK_CORNER)
set insertion_limit 5.1
set skew_limit 0.8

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
if {$form ne "flat"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    say "note  parasitics estimated from the placement"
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
set late [lmap pin $sinks { arrival $pin max }]
set early [lmap pin $sinks { arrival $pin min }]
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
proc line {label values window} {
    if {![llength $values]} {
        say [format "%-24s %6d" $label 0]
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "%-24s %6d %7.3f %7.3f %7.3f   %s" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $window]
}

# per tracker instance: the top's latency to its clock pin, then the insertion inside it
set sram_names [lmap pin $srams { get_full_name $pin }]
foreach instance $instances {
    set pin_time [arrival [get_pins $instance/clk_sys] max]
    line "$instance pin" [list $pin_time] "1.55 to 1.65"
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
    line "$instance flops" $inside_flops "1.40 to 1.60 inside"
    line "$instance SRAMs" $inside_srams "1.25 to 1.45 inside"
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
    line "flops" $own_flops "1.40 to 1.60"
    line "SRAMs" $own_srams "1.25 to 1.45"
} else {
    line "top flops" $own_flops "2.95 to 3.25"
    line "top SRAMs" $own_srams "2.80 to 3.10"
}

if {$form ne "flat"} {
    say "note  a level alone: the limits below hold for its own sinks, and only the flat form judges the whole domain"
}
result insertion [expr {$derated_insertion <= $insertion_limit}] \
    [format "%.3f ns with derates, %.3f without, at most %.1f" $derated_insertion $plain_insertion $insertion_limit]
result skew [expr {$derated_skew <= $skew_limit}] \
    [format "%.3f ns with derates, %.3f without, at most %.1f" $derated_skew $plain_skew $skew_limit]
finish
