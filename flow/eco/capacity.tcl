# release 1.2 in metal: the minor number from the release bits' tie cells of the other polarity,
# and the tracking capacity in STATUS word 4 [15:8] from spare cells of the groups of 1.1
set release_minor 2
set capacity_cells 2
set capacity_trackers 4
set capacity_select u_packet_link.u_assembler.release_select
set used_spares {}
set touched_nets {}

proc capacity_value {} {
    expr {(($::capacity_cells & 15) << 4) | ($::capacity_trackers & 15)}
}

proc release_tie {block bit} {
    foreach polarity {high low} {
        set inst [$block findInst [bit_name $::release_assembler.g_release\[$bit\].u_tie.g_$polarity.u_cell]]
        if {$inst ne "NULL"} { return $inst }
    }
    error "release bit $bit has no tie cell"
}

proc tie_output {inst} {
    expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? [$inst findITerm L_HI] : [$inst findITerm L_LO]}
}

proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

# a spare cell leaves its group's tie net and may be rewired
proc take_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [spare_inputs $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
            touch $net
            $iterm disconnect
        }
    }
    lappend ::used_spares $inst
}

# each release bit whose value changes takes its net from the tie cell to the spare beside it
proc set_release_bits {block} {
    set changed 0
    for {set bit 0} {$bit < 16} {incr bit} {
        set tie [release_tie $block $bit]
        set spare [find_inst $block spare_release_$bit]
        set driver [expr {[[tie_output $tie] getNet] ne "NULL" ? $tie : $spare}]
        set value [expr {[[$driver getMaster] getName] eq "sg13g2_tiehi"}]
        if {$value == [release_value $bit]} continue
        set other [expr {$driver eq $tie ? $spare : $tie}]
        set net [[tie_output $driver] getNet]
        $driver setDoNotTouch 0
        $other setDoNotTouch 0
        [tie_output $driver] disconnect
        [tie_output $other] connect $net
        touch $net
        lappend ::used_spares $other
        puts [format "release bit %d: %s from %s, %.1f um from %s" $bit [$net getName] [$other getName] \
            [centre_distance $other [[lindex [net_loads_of $net] 0] getInst]] [[[lindex [net_loads_of $net] 0] getInst] getName]]
        incr changed
    }
    puts "release number: $changed bits changed to $::release_major.$::release_minor"
}

proc net_loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc centre_distance {a b} {
    lassign [inst_centre $a] ax ay
    lassign [inst_centre $b] bx by
    expr {hypot($ax - $bx, $ay - $by)}
}

# the groups by distance from a point, each with the kinds that are still free
proc groups_near {block x y} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} continue
        if {[lsearch -exact $::used_spares $inst] >= 0} continue
        dict set groups $index $kind $inst
    }
    set ranked {}
    dict for {index cells} $groups {
        set gx 0.0
        set gy 0.0
        foreach inst [dict values $cells] {
            lassign [inst_centre $inst] cx cy
            set gx [expr {$gx + $cx / [dict size $cells]}]
            set gy [expr {$gy + $cy / [dict size $cells]}]
        }
        lappend ranked [list [expr {hypot($gx - $x, $gy - $y)}] $index $cells]
    }
    lsort -real -index 0 $ranked
}

# a bit that is 0 in every word 4 of 1.1 becomes 1 while the select is high: the nearest group's
# mux with its tie-high, or else its NOR and inverter
proc set_capacity_bit {block bit select} {
    set root [write_data_root $block $bit]
    check_row_loads $block $root $bit
    set driver [net_driver $root]
    lassign [inst_centre [$driver getInst]] x y
    set kind ""
    foreach candidate [groups_near $block $x $y] {
        lassign $candidate distance index cells
        if {[dict exists $cells mux] && [dict exists $cells high]} {
            set kind mux
            break
        }
        if {[dict exists $cells nor] && [dict exists $cells inv]} {
            set kind nor
            break
        }
    }
    if {$kind eq ""} { error "bit $bit: no free spare group" }

    set data [new_net $block [bit_name $::release_assembler.capacity_data\[$bit\]]]
    set loads [lmap iterm [net_loads_of $root] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set iterm
    }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $data
    }
    if {$kind eq "mux"} {
        set mux [dict get $cells mux]
        set high [dict get $cells high]
        take_spare $mux
        take_spare $high
        set one [new_net $block [bit_name $::release_assembler.capacity_one\[$bit\]]]
        [$high findITerm L_HI] connect $one
        [$mux findITerm A0] connect $root
        [$mux findITerm A1] connect $one
        [$mux findITerm S] connect $select
        [$mux findITerm X] connect $data
        set cells_used [list $mux $high]
    } else {
        set nor [dict get $cells nor]
        set inv [dict get $cells inv]
        take_spare $nor
        take_spare $inv
        set inverse [new_net $block [bit_name $::release_assembler.capacity_data_n\[$bit\]]]
        [$nor findITerm A] connect $root
        [$nor findITerm B] connect $select
        [$nor findITerm Y] connect $inverse
        [$inv findITerm A] connect $inverse
        [$inv findITerm Y] connect $data
        touch $inverse
        set cells_used [list $nor $inv]
    }
    foreach net [list $root $data $select] { touch $net }
    if {$kind eq "mux"} { touch $one }
    set far 0.0
    foreach iterm $loads {
        set far [expr {max($far, [centre_distance [lindex $cells_used 0] [$iterm getInst]])}]
    }
    puts [format "capacity bit %d: %s of group %d (%s), %.1f um from the driver %s, loads up to %.1f um away" \
        $bit $kind $index [join [lmap inst $cells_used { $inst getName }] ", "] $distance [[$driver getInst] getName] $far]
}

proc set_capacity_field {block} {
    set select [$block findNet $::capacity_select]
    if {$select eq "NULL"} { error "no net $::capacity_select" }
    set value [capacity_value]
    for {set bit 7} {$bit >= 0} {incr bit -1} {
        if {($value >> $bit) & 1} { set_capacity_bit $block [expr {8 + $bit}] $select }
    }
    if {[net_loads $select] > $::release_fanout} { error "[$select getName] drives [net_loads $select] pins" }
    puts [format "capacity: %d cells a tracker, %d trackers, STATUS word 4 bits 15:8 = 0x%02x" \
        $::capacity_cells $::capacity_trackers $value]
}

# the cells of a database, by name: master and place, which the change must leave as they are
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc compare_cells {block before} {
    set after [cell_places $block]
    set changed {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend changed "$name [dict get $after $name], was $place"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} { lappend changed "$name added" }
    }
    puts "cells changed: [llength $changed]"
    foreach line [lrange $changed 0 9] { puts "  $line" }
    return [llength $changed]
}
