proc check_macros {block} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

proc check_supplies {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]" }
    foreach net {VDD VSS} {
        if {[check_power_grid -net $net] == 0} { error "the $net grid does not reach every cell" }
    }
    puts "supplies: every cell and macro on VDD and VSS"
}

proc check_constrained {} {
    with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    puts $findings
    if {[string trim $findings] ne ""} { error "timing is not fully constrained" }
    puts "constraints: every endpoint timed"
}
