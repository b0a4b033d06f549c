# the released system reset reaches every register and the four trackers; a tree of clusters by
# location keeps its depth to the logarithm of the fanout, where repair strings long chains

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads behind the buffers and inverters of a net, each with the count of inverters before it
# taken modulo 2, and those buffers and inverters
proc buffered_loads {net} {
    set loads {}
    set cells {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets current polarity]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                lappend cells $inst
                set output [expr {$kind eq "buf" ? "X" : "Y"}]
                lappend nets [[$inst findITerm $output] getNet] [expr {$kind eq "buf" ? $polarity : 1 - $polarity}]
            } else {
                lappend loads [list $iterm $polarity]
            }
        }
    }
    return [list $loads $cells]
}

# halves along the longer side until the groups are small enough
proc split_groups {items count} {
    if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set items [lsort -integer -index $index $items]
    set half [expr {[llength $items] / 2}]
    return [concat [split_groups [lrange $items 0 $half-1] [expr {$count / 2}]] \
        [split_groups [lrange $items $half end] [expr {$count / 2}]]]
}

# each item is {iterm x y}; returns the input of the buffer that drives them all
proc build_tree {block items fanout master name} {
    global tree_buffers
    if {[llength $items] > $fanout} {
        set children {}
        foreach group [split_groups $items $fanout] {
            lappend children [build_tree $block $group $fanout $master $name]
        }
        set items $children
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double([llength $items]))}]
    set cell [[ord::get_db] findMaster $master]
    set buffer [odb::dbInst_create $block $cell ${name}_[incr tree_buffers]]
    $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$buffer getName]_x]
    [$buffer findITerm X] connect $net
    foreach item $items { [lindex $item 0] connect $net }
    return [list [$buffer findITerm A] $x $y]
}

proc build_reset_tree {block driver group fanout master inverter name} {
    set ::tree_buffers 0
    set root [[$block findInst $driver] findITerm X]
    set net [$root getNet]
    lassign [buffered_loads $net] loads cells
    foreach load $loads { [lindex $load 0] disconnect }
    foreach inst $cells {
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set output_net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }

    # the trackers take a branch of their own, since their bound is the shorter; loads of the
    # inverted reset hang on one inverter at the root
    set groups {trackers {} registers {} inverted {}}
    foreach load $loads {
        lassign $load iterm polarity
        lassign [pin_centre $iterm] x y
        set kind [expr {$polarity ? "inverted" : ([[[$iterm getInst] getMaster] isBlock] ? "trackers" : "registers")}]
        dict lappend groups $kind [list $iterm $x $y]
    }
    set branches {}
    foreach kind {trackers registers} {
        if {[llength [dict get $groups $kind]]} {
            lappend branches [build_tree $block [dict get $groups $kind] $fanout $master $name]
        }
    }
    set inverted [dict get $groups inverted]
    if {[llength $inverted]} {
        lassign [build_tree $block $inverted $fanout $master $name] input x y
        set cell [[ord::get_db] findMaster $inverter]
        set inst [odb::dbInst_create $block $cell ${name}_inverter]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_inverted]
        [$inst findITerm Y] connect $output
        $input connect $output
        lappend branches [list [$inst findITerm A] $x $y]
    }
    set top [build_tree $block $branches $fanout $master $name]
    [lindex $top 0] connect $net

    # the synchronizer and its bypass stand at the root
    set root_buffer [[lindex $top 0] getInst]
    lassign [$root_buffer getLocation] x y
    foreach inst [$block getInsts] {
        if {[string match $group [$inst getName]]} {
            $inst setLocation $x $y
        }
    }
    return [list [dict size $groups] [llength [dict get $groups trackers]] [llength [dict get $groups registers]] \
        [llength $inverted] [llength $cells] $::tree_buffers]
}
