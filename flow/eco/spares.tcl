# spare groups: the cells that the likely metal-only fixes of this logic need
# each input is tied low by one of the group's two tie-low cells, at most eight pins each, and
# the tie-high cell is itself spare
# no flop: the sign-off wants every register clocked, and a clocked spare would add sinks to
# the frozen clock tree
set spare_cells {
    inv sg13g2_inv_1
    buf sg13g2_buf_2
    nand sg13g2_nand2_1
    nor sg13g2_nor2_1
    aoi sg13g2_a21oi_1
    mux sg13g2_mux2_1
    xor sg13g2_xor2_1
    high sg13g2_tiehi
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_sample 10.0

proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# areas where no standard cell can stand: macros, hardened blocks and hard placement blockages;
# a soft blockage, such as a channel between partitions, takes cells from the legalizer
proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [box_microns [$inst getBBox]] }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend boxes [box_microns [$blockage getBBox]]
    }
    return $boxes
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# the rows' spans by row, for points that a standard cell can take
proc spare_rows {block} {
    set spans [dict create]
    set bottom 1e9
    set height 0
    foreach row [$block getRows] {
        lassign [box_microns [$row getBBox]] x0 y0 x1 y1
        set bottom [expr {min($bottom, $y0)}]
        set height [expr {$y1 - $y0}]
    }
    foreach row [$block getRows] {
        lassign [box_microns [$row getBBox]] x0 y0 x1 y1
        dict lappend spans [expr {int(round(($y0 - $bottom) / $height))}] [list $x0 $x1]
    }
    list $bottom $height $spans
}

proc in_row {x y rows} {
    lassign $rows bottom height spans
    set index [expr {int(floor(($y - $bottom) / $height))}]
    if {![dict exists $spans $index]} { return 0 }
    foreach span [dict get $spans $index] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
    }
    return 0
}

# points of the core on a grid where standard cells can stand
proc spare_free_points {block step} {
    lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
    set obstacles [spare_obstacles $block]
    set rows [spare_rows $block]
    set points {}
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
            if {[in_row $x $y $rows] && ![inside_any $x $y $obstacles]} { lappend points [list $x $y] }
        }
    }
    return $points
}

# one target a square of the core's grid, at the free point nearest the square's centre
proc spare_targets {block pitch} {
    lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set width [expr {($x1 - $x0) / $columns}]
    set height [expr {($y1 - $y0) / $rows}]
    set best {}
    foreach point [spare_free_points $block $::spare_sample] {
        lassign $point x y
        set column [expr {min($columns - 1, int(($x - $x0) / $width))}]
        set row [expr {min($rows - 1, int(($y - $y0) / $height))}]
        set cx [expr {$x0 + ($column + 0.5) * $width}]
        set cy [expr {$y0 + ($row + 0.5) * $height}]
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        set key $row,$column
        if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 0]} {
            dict set best $key [list $distance $x $y]
        }
    }
    return [lmap key [lsort -dictionary [dict keys $best]] { lrange [dict get $best $key] 1 2 }]
}

proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins $iterm }
    }
    return $pins
}

proc place_new_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# a group at one point: its cells, their ties, kept from repair and resizing
proc add_spare_group {block index x y} {
    set inputs {}
    set cells {}
    foreach {kind master} $::spare_cells {
        set inst [place_new_cell $block $master spare_${index}_$kind $x $y]
        lappend cells $inst
        lappend inputs {*}[spare_inputs $inst]
    }
    set ties [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [place_new_cell $block $::spare_tie_cell spare_${index}_low$tie $x $y]
        lappend cells $inst
        set net [odb::dbNet_create $block spare_${index}_zero$tie]
        $net setSigType SIGNAL
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    return $cells
}

proc add_spare_groups {block pitch} {
    set added {}
    set index 0
    foreach target [spare_targets $block $pitch] {
        lassign $target x y
        lappend added {*}[add_spare_group $block $index $x $y]
        incr index
    }
    puts "spare groups: $index at a pitch of $pitch um"
    return $added
}

proc instance_names {block} {
    set names [dict create]
    foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc new_instances {block before} {
    lmap inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set inst
    }
}

# only the new cells move: every other cell is locked while the placer legalizes them
proc legalize_new_cells {block new_cells} {
    set fresh [dict create]
    foreach inst $new_cells { dict set fresh [$inst getName] 1 }
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $fresh [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED}} {
            lappend kept $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $kept { $inst setPlacementStatus PLACED }
}

# count, area and the farthest free point of the core from a group's centre
proc report_spares {block {limit 150.0}} {
    set groups [dict create]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        set box [box_microns [$inst getBBox]]
        dict lappend groups $index [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    }
    set centres [lmap index [dict keys $groups] {
        set points [dict get $groups $index]
        set sx 0.0
        set sy 0.0
        foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
        list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
    }]
    set farthest 0.0
    set where {}
    foreach point [spare_free_points $block $::spare_sample] {
        lassign $point x y
        set nearest 1e9
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set where $point
        }
    }
    set spacing {}
    foreach a $centres {
        set nearest 1e9
        foreach b $centres {
            if {$a eq $b} continue
            set distance [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        lappend spacing $nearest
    }
    set spacing [lsort -real $spacing]
    puts [format "spare cells: %d in %d groups, %.1f um2" $count [dict size $groups] $area]
    if {[llength $spacing]} {
        puts [format "spare spacing: nearest group %.1f to %.1f um" [lindex $spacing 0] [lindex $spacing end]]
    }
    puts [format "spare reach: every free point of the core within %.1f um of a group (farthest at %.1f %.1f)" \
        $farthest {*}$where]
    return [expr {$farthest <= $limit}]
}
