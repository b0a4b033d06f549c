set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
set failures 0

# report lines go to the log and to the report file
proc say {line} {
    puts $line
    if {[info exists ::env(CHECK_REPORT)]} {
        set report [open $::env(CHECK_REPORT) a]
        puts $report $line
        close $report
    }
}

proc result {name ok detail} {
    if {$ok} {
        say "pass  $name: $detail"
    } else {
        say "fail  $name: $detail"
        incr ::failures
    }
}

proc cannot_run {message} {
    say "fail  cannot run: $message"
    exit 1
}

proc finish {} {
    if {$::failures} { exit 1 }
}

# inputs named by the make variables, each of which must exist
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
    foreach path $::env($name) {
        if {![file isfile $path]} { cannot_run "$name names $path, which does not exist" }
    }
    return $::env($name)
}

proc read_libraries {corner {extra {}}} {
    if {![dict exists $::corner_libraries $corner]} { cannot_run "no corner $corner" }
    foreach name [dict get $::corner_libraries $corner] {
        read_liberty $::platform/lib/$name.lib
    }
    foreach path $extra { read_liberty $path }
}

# a database, or a DEF with the platform's LEF and any further LEF named in lefs
proc read_layout {path {lefs {}}} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_lef $::platform/lef/sg13g2_tech.lef
        read_lef $::platform/lef/sg13g2_stdcell.lef
        read_lef $::platform/lef/$::sram_master.lef
        foreach lef $lefs { read_lef $lef }
        read_def $path
    }
    say "layout: $path"
}

# both levels' netlists linked as one design, each with its extracted parasitics
proc read_flat {corner} {
    set top_netlist [input CHECK_RECEIVER_NETLIST]
    set tracker_netlist [input CHECK_TRACKER_NETLIST]
    set top_spef [input CHECK_RECEIVER_SPEF_$corner]
    set tracker_spef [input CHECK_TRACKER_SPEF_$corner]
    read_libraries $corner
    read_verilog $tracker_netlist
    read_verilog $top_netlist
    link_design -hier receiver
    set instances [get_cells -quiet -filter "ref_name == tracker" *]
    if {[llength $instances] != 4} { cannot_run "the top holds [llength $instances] tracker instances, not 4" }
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $tracker_spef
    }
    say "netlists: $top_netlist with $top_spef, and $tracker_netlist with $tracker_spef in [llength $instances] instances"
    return [lsort [lmap instance $instances { get_full_name $instance }]]
}

# the committed constraints of one mode, timed with the clock tree as built
proc read_constraints {sdc mode} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# register and SRAM clock pins of a clock; clock gates and partitions are no sinks
proc clock_sinks {clock} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set instance [get_property $pin instance]
        set master [get_property $instance ref_name]
        if {$master eq $::sram_master} {
            lappend srams $pin
        } elseif {$master ne "tracker" && ![get_property $instance is_clock_gate]} {
            lappend flops $pin
        }
    }
    list $flops $srams
}

# sinks whose net is not driven by a buffer or an inverter, or by a clock gate behind one, as
# before the tree is built
proc unbuffered {pins} {
    set found {}
    foreach pin $pins {
        set buffered 0
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set instance [get_property $driver instance]
            if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} { set buffered 1 }
            # a gate with a single sink, as a spare flop's, drives it without a buffer of its own
            if {[get_property $instance is_clock_gate]} {
                set clock_input [get_pins -quiet -of_objects $instance -filter "lib_pin_name == CLK"]
                if {[llength $clock_input] && ![llength [unbuffered $clock_input]]} { set buffered 1 }
            }
        }
        if {!$buffered} { lappend found $pin }
    }
    return $found
}

# standard cells that count as logic: fill, decap and taps aside
proc logic_cell {master} {
    if {[$master isBlock]} { return 0 }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { return 0 }
    expr {![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]}
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}
