source flow/scan.tcl

# scan flops whose clock pin the port reaches, through clock gates and buffers
proc scan_flops_of_clock {block port} {
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] || [$master isBlock]} continue
            if {[$inst findITerm SCD] ne "NULL"} {
                if {$pin eq "CLK"} { lappend flops $inst }
                continue
            }
            if {[string match sg13g2_slgcp_* [$master getName]] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $flops
}

proc new_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# a negative latch, transparent while its clock is low, holds the launching side's bit over the
# capturing side's edge; its reset is tied off
proc lockup_latch {block name data clock x y} {
    set latch [new_cell $block $::lockup_cell $name $x $y]
    set tie [new_cell $block $::tie_high_cell ${name}_tie $x $y]
    set high [odb::dbNet_create $block ${name}_reset]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

# flops of one segment in stripes from south to north, west to east in the first, back in the next
proc snake {flops stripes} {
    set placed [lmap inst $flops { lassign [$inst getLocation] x y; list $x $y $inst }]
    set placed [lsort -integer -index 1 $placed]
    set per_stripe [expr {max(1, ([llength $placed] + $stripes - 1) / $stripes)}]
    set order {}
    for {set stripe 0} {$stripe * $per_stripe < [llength $placed]} {incr stripe} {
        set cells [lrange $placed [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
        set cells [lsort -integer -index 0 $cells]
        if {$stripe % 2} { set cells [lreverse $cells] }
        lappend order {*}[lmap cell $cells { lindex $cell 2 }]
    }
    return $order
}

proc chain_through {block previous flops} {
    foreach inst $flops {
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    return $previous
}

# chain k runs from scan_in[k] through chain j of u_tracker_i, k = 2i + j, and a lockup latch
# into a band of the top's flops, which the bands share out from south to north; the clk_nav
# flops stand in the middle of the northern chain between two more latches, so that every chain
# ends on a clk_sys flop
proc stitch_receiver_chains {block trackers chains_per_tracker stripes} {
    set system [scan_flops_of_clock $block clk_sys]
    set navigation [scan_flops_of_clock $block clk_nav]
    set all [scan_flops $block]
    if {[llength $system] + [llength $navigation] != [llength $all]} {
        error "[llength $all] scan flops, of which [llength $system] on clk_sys and [llength $navigation] on clk_nav"
    }
    set chains [expr {$trackers * $chains_per_tracker}]
    set share [expr {double([llength $all]) / $chains}]

    set placed [lmap inst $system { lassign [$inst getLocation] x y; list $y $inst }]
    set placed [lmap item [lsort -integer -index 0 $placed] { lindex $item 1 }]
    set system_clock [[$block findBTerm clk_sys] getNet]
    set lengths {}
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set tracker [$block findInst u_tracker_[expr {$chain / $chains_per_tracker}]]
        set tracker_output [$tracker findITerm "scan_out\[[expr {$chain % $chains_per_tracker}]\]"]
        set port [$block findBTerm "scan_out\[$chain\]"]
        set from_tracker [$tracker_output getNet]
        $port disconnect
        # the net keeps the port's name otherwise, and a netlist written from the layout joins the two
        $from_tracker rename scan_chain_${chain}_tracker

        set last [expr {round(($chain + 1) * $share) - 1}]
        if {$chain == $chains - 1} { set last [expr {[llength $placed] - 1}] }
        set band [snake [lrange $placed $first $last] $stripes]
        set first [expr {$last + 1}]

        set pin [$tracker_output getBBox]
        set previous [lockup_latch $block scan_lockup_$chain $from_tracker $system_clock [$pin xMin] [$pin yMin]]
        set length [llength $band]
        if {$chain == $chains - 1 && [llength $navigation]} {
            set half [expr {[llength $band] / 2}]
            set previous [chain_through $block $previous [lrange $band 0 $half-1]]
            lassign [[lindex $band $half-1] getLocation] x y
            set previous [lockup_latch $block scan_lockup_${chain}_nav $previous $system_clock $x $y]
            set order [snake $navigation 2]
            set previous [chain_through $block $previous $order]
            lassign [[lindex $order end] getLocation] x y
            set previous [lockup_latch $block scan_lockup_${chain}_sys $previous \
                [[$block findBTerm clk_nav] getNet] $x $y]
            set previous [chain_through $block $previous [lrange $band $half end]]
            incr length [llength $navigation]
        } else {
            set previous [chain_through $block $previous $band]
        }
        $port connect $previous
        lappend lengths $length
    }
    return [list $lengths [llength $navigation]]
}
