# the released system reset reaches every register and the four trackers; a tree of clusters by
# location keeps its depth to the logarithm of the fanout, where repair strings long chains

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads behind the buffers of a net, and the buffers
proc buffered_loads {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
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

proc build_reset_tree {block driver group fanout master name} {
    set ::tree_buffers 0
    set root [[$block findInst $driver] findITerm X]
    set net [$root getNet]
    lassign [buffered_loads $net] loads buffers
    foreach iterm $loads { $iterm disconnect }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # the trackers take a branch of their own, since their bound is the shorter
    set trackers {}
    set registers {}
    foreach iterm $loads {
        lassign [pin_centre $iterm] x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend trackers [list $iterm $x $y]
        } else {
            lappend registers [list $iterm $x $y]
        }
    }
    set branches [list [build_tree $block $trackers $fanout $master $name] [build_tree $block $registers $fanout $master $name]]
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
    return [list [llength $loads] [llength $buffers] $::tree_buffers]
}
