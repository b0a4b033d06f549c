# clock pins of the SRAMs, of the flops that capture their outputs, and of all flops
proc clock_sinks {} {
    set srams [get_cells -filter "ref_name =~ $::macro_pattern"]
    set sram_pins [get_pins -of_objects $srams -filter "name == A_CLK"]
    set flop_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[string match $::macro_pattern [get_property $instance ref_name]] || [get_property $instance is_clock_gate]} continue
        lappend flop_pins $pin
    }
    set outputs [get_pins -of_objects $srams -filter "direction == output"]
    set capture_pins [get_pins -of_objects [get_fanout -from $outputs -endpoints_only -only_cells] -filter "is_register_clock"]
    set capture_pins [lmap pin $capture_pins { if {$pin in $flop_pins} { set pin } else continue }]
    return [list $sram_pins $capture_pins $flop_pins]
}

# rising arrival without derates, midway between early and late
proc clock_arrivals {pins corner} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {[regexp {\(clk_sys \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early / 0.95 + $late / 1.05) / 2}]
        }
    }
    return $times
}

proc report_insertion {} {
    lassign [clock_sinks] sram_pins capture_pins flop_pins
    puts "clock insertion from the clk_sys pin, ns, without derates"
    puts [format "%-6s %-16s %6s %7s %7s %7s" corner sinks count min mean max]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach {label pins} [list flops $flop_pins "SRAM capture" $capture_pins "SRAM clocks" $sram_pins] {
            set times [clock_arrivals $pins $corner]
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%-6s %-16s %6d %7.3f %7.3f %7.3f" $corner $label [llength $times] \
                [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        }
    }
}
