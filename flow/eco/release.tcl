# release number in STATUS word 4: each bit of bits [31:16] of the transmit FIFO's write data
# takes its tie cell's value while the assembler sends word 4 of a STATUS packet
set release_major 1
set release_minor 1
set release_assembler u_packet_link.u_assembler
set release_rows 16
set release_row_flop {u_packet_link.u_tx_fifo.g_row[%d].stored[%d]$_DFF_P_}
set release_gate sg13g2_a21o_1
set release_select_cell sg13g2_and4_1
set release_select_buffer sg13g2_buf_1
set release_inverter sg13g2_inv_1
set release_taps {}
set release_fanout 8

proc release_value {bit} {
    set number [expr {($::release_major << 8) | $::release_minor}]
    expr {($number >> $bit) & 1}
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc output_net {block name} {
    set net [[find_inst $block $name] findITerm Q]
    return [$net getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)\w*$} [[$inst getMaster] getName]
}

# the net of the write data's bit before the buffers that fan it out to the rows
proc write_data_root {block bit} {
    set roots {}
    for {set row 0} {$row < $::release_rows} {incr row} {
        set flop [find_inst $block [format $::release_row_flop $row $bit]]
        set net [[$flop findITerm D] getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} { error "bit $bit: [$net getName] has no driver" }
            if {![is_buffer [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[lsearch -exact $roots $net] < 0} { lappend roots $net }
    }
    if {[llength $roots] != 1} { error "bit $bit: the rows are written from [llength $roots] nets" }
    return [lindex $roots 0]
}

# every load behind the root, through its buffers, is a row's data pin of that bit
proc check_row_loads {block root bit} {
    set pending [list $root]
    set rows 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[regexp "^u_packet_link\\.u_tx_fifo\\.g_row\\\[\\d+\\\]\\.stored\\\[$bit\\\]" [string map {\\ ""} [$inst getName]]] \
                && [[$iterm getMTerm] getName] eq "D"} {
                incr rows
            } else {
                error "bit $bit: [$net getName] also loads [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$rows != $::release_rows} { error "bit $bit: $rows rows behind [$root getName]" }
}

# the database keeps the brackets of bit names escaped, as the netlist writer gives them
proc bit_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}

# a net at its fanout limit hands its scan load to a new buffer, which then drives the new pin too
proc tap_net {block net name x y} {
    if {[net_loads $net] < $::release_fanout} { return $net }
    set scan {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set scan $iterm }
    }
    if {$scan eq ""} { error "[$net getName] drives [net_loads $net] pins, none of them a scan input" }
    set buffer [place_new_cell $block $::release_select_buffer ${name}_buffer $x $y]
    set copy [new_net $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $copy
    $scan disconnect
    $scan connect $copy
    drop_wire $net
    lappend ::release_taps $buffer
    return $copy
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# nets whose pins change lose their wires, so that the routers take them anew
proc drop_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc add_release_number {block} {
    set added {}
    set assembler $::release_assembler
    set status [output_net $block "$assembler.sending_status\$_DFF_PN0_"]
    set result [output_net $block "$assembler.sending_result\$_DFF_PN0_"]
    set index0 [output_net $block "$assembler.word_index\[0\]\$_DFF_PN0_"]
    set index1 [output_net $block "$assembler.word_index\[1\]\$_DFF_PN0_"]
    set sources [list $status $result $index0 $index1]

    # word 4 of a STATUS packet: sending_status and not sending_result, word index 3
    lassign {0 0} sx sy
    foreach net $sources {
        lassign [inst_centre [[net_driver $net] getInst]] x y
        set sx [expr {$sx + $x / 4.0}]
        set sy [expr {$sy + $y / 4.0}]
    }
    # sending_result drives the fanout limit already, so a buffer takes its scan load and the
    # select's inverter
    set result [tap_net $block $result $assembler.release_result $sx $sy]
    set inverter [place_new_cell $block $::release_inverter $assembler.release_result_inverter $sx $sy]
    set result_n [new_net $block $assembler.release_result_n]
    [$inverter findITerm A] connect $result
    [$inverter findITerm Y] connect $result_n
    lappend added $inverter
    set gate [place_new_cell $block $::release_select_cell $assembler.release_select_gate $sx $sy]
    set select [new_net $block $assembler.release_select]
    [$gate findITerm A] connect $status
    [$gate findITerm B] connect $index0
    [$gate findITerm C] connect $index1
    [$gate findITerm D] connect $result_n
    [$gate findITerm X] connect $select
    lappend added $gate
    set selects {}
    foreach half {0 1} {
        set buffer [place_new_cell $block $::release_select_buffer $assembler.release_select${half}_buffer $sx $sy]
        set copy [new_net $block $assembler.release_select$half]
        [$buffer findITerm A] connect $select
        [$buffer findITerm X] connect $copy
        lappend selects $copy
        lappend added $buffer
    }
    set touched [list $status $index0 $index1 $result]

    # each bit: its tie cell, a cell of the other polarity beside it, and the gate into the rows
    for {set bit 0} {$bit < 16} {incr bit} {
        set data_bit [expr {16 + $bit}]
        set root [write_data_root $block $data_bit]
        check_row_loads $block $root $data_bit
        lassign [inst_centre [[net_driver $root] getInst]] x y

        set value [release_value $bit]
        set polarity [expr {$value ? "high" : "low"}]
        set other [expr {$value ? "lo" : "hi"}]
        set tie [place_new_cell $block [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] \
            [bit_name $assembler.g_release\[$bit\].u_tie.g_$polarity.u_cell] $x $y]
        set number [new_net $block [bit_name $assembler.release_number\[$bit\]]]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $number
        set spare [place_new_cell $block sg13g2_tie$other spare_release_$bit $x $y]
        $spare setDoNotTouch 1
        $tie setDoNotTouch 1

        set gate [place_new_cell $block $::release_gate [bit_name $assembler.release_gate\[$bit\]] $x $y]
        set data [new_net $block [bit_name $assembler.release_data\[$data_bit\]]]
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $data
        }
        [$gate findITerm A1] connect [lindex $selects [expr {$bit / 8}]]
        [$gate findITerm A2] connect $number
        [$gate findITerm B1] connect $root
        [$gate findITerm X] connect $data
        drop_wire $root
        lappend added $tie $spare $gate
    }
    foreach net $touched {
        if {[net_loads $net] > $::release_fanout} { error "[$net getName] drives [net_loads $net] pins" }
        drop_wire $net
    }
    lappend added {*}$::release_taps
    puts "release number: [llength $added] cells, 16 bits of STATUS word 4 from tie cells"
    return $added
}

# the worst setup and hold paths through the gates into the rows, each scene
proc report_release_paths {reports} {
    set gates [get_pins $::release_assembler.release_gate*/X]
    foreach scene [scene_names] {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -scene $scene -path_delay $delay -through $gates -group_path_count 1] 0]
            if {$path eq ""} { error "no $check path through the release gates in $scene" }
            puts [format "release paths: %-10s %-5s %7.3f to %s" $scene $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
            report_checks -scene $scene -path_delay $delay -through $gates -digits 3 -fields {slew cap fanout} \
                > $reports/release_${check}_$scene.txt
        }
    }
}
