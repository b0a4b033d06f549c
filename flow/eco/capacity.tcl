# release 1.2 in metal: the minor number from the release bits' tie cells, and the tracking
# capacity in STATUS word 4 [15:8] from spare cells of the groups of 1.1
set release_minor 2
set capacity_cells 2
set capacity_trackers 4
set capacity_select u_packet_link.u_assembler.release_select
set used_spares {}
set touched_nets {}

proc capacity_value {} {
    expr {(($::capacity_cells & 15) << 4) | ($::capacity_trackers & 15)}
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

# the release bits whose value changes trade their tie nets in pairs, one from 1 to 0 with one
# from 0 to 1, so that every tie cell stays connected; a bit left without a partner takes the tie
# cell of the other polarity beside it, which then joins the netlist
proc set_release_bits {block} {
    set rising {}
    set falling {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set gate [find_inst $block [bit_name $::release_assembler.release_gate\[$bit\]]]
        set pin [$gate findITerm A2]
        set driver [[net_driver [$pin getNet]] getInst]
        set value [expr {[[$driver getMaster] getName] eq "sg13g2_tiehi"}]
        if {$value == [release_value $bit]} continue
        lappend [expr {$value ? "falling" : "rising"}] $pin
    }
    foreach down $falling up $rising {
        if {$down ne "" && $up ne ""} {
            set low [$up getNet]
            set high [$down getNet]
            $down disconnect
            $up disconnect
            $down connect $low
            $up connect $high
            foreach pin [list $down $up] {
                set tie [[net_driver [$pin getNet]] getInst]
                touch [$pin getNet]
                puts [format "release bit: %s/A2 on %s, %.1f um from its tie cell %s" [[$pin getInst] getName] \
                    [[$pin getNet] getName] [centre_distance [$pin getInst] $tie] [$tie getName]]
            }
            continue
        }
        set pin [expr {$down ne "" ? $down : $up}]
        regexp {\[(\d+)\]} [string map {\\ ""} [[$pin getInst] getName]] -> bit
        set spare [find_inst $block spare_release_$bit]
        set net [new_net $block [bit_name $::release_assembler.release_number_other\[$bit\]]]
        $spare setDoNotTouch 0
        [tie_output $spare] connect $net
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
        touch $net
        touch $old
        lappend ::used_spares $spare
        puts [format "release bit: %s/A2 on %s, %.1f um from %s" [[$pin getInst] getName] [$net getName] \
            [centre_distance [$pin getInst] $spare] [$spare getName]]
    }
    puts "release number: [expr {[llength $falling] + [llength $rising]}] bits changed to $::release_major.$::release_minor"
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

# a bit that is 0 in every word 4 of 1.1 becomes 1 while the select is high: the NOR and the
# inverter of the nearest group that still holds both, whose inputs are tied and which are
# therefore connected cells already
proc set_capacity_bit {block bit select} {
    set root [write_data_root $block $bit]
    check_row_loads $block $root $bit
    set driver [net_driver $root]
    lassign [inst_centre [$driver getInst]] x y
    set found 0
    foreach candidate [groups_near $block $x $y] {
        lassign $candidate distance index cells
        if {[dict exists $cells nor] && [dict exists $cells inv]} {
            set found 1
            break
        }
    }
    if {!$found} { error "bit $bit: no spare group with a free NOR and inverter" }

    set data [new_net $block [bit_name $::release_assembler.capacity_data\[$bit\]]]
    set loads [lmap iterm [net_loads_of $root] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set iterm
    }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $data
    }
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
    foreach net [list $root $data $select $inverse] { touch $net }
    set far 0.0
    foreach iterm $loads {
        set far [expr {max($far, [centre_distance $inv [$iterm getInst]])}]
    }
    puts [format "capacity bit %d: %s and %s of group %d, %.1f um from the driver %s, loads up to %.1f um away" \
        $bit [$nor getName] [$inv getName] $index $distance [[$driver getInst] getName] $far]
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
