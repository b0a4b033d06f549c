source scripts/checks.tcl
set limit 60.0
set partitions 4

set layout [input CHECK_RECEIVER_LAYOUT]
if {[file extension $layout] eq ".odb"} {
    read_layout $layout
} else {
    read_layout $layout [input CHECK_TRACKER_LEF]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tracker"} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set names [lsort [dict keys $boxes]]
result partitions [expr {[llength $names] == $partitions}] "[llength $names] instances of tracker, expected $partitions"
if {![llength $names]} { finish }

# neighbours face each other across a gap that no third partition enters
proc between {facing low high axis names boxes skip} {
    set across [expr {$axis eq "x" ? {1 3} : {0 2}}]
    set along [expr {$axis eq "x" ? {0 2} : {1 3}}]
    foreach name $names {
        if {$name in $skip} continue
        set other [dict get $boxes $name]
        if {[lindex $other [lindex $along 1]] > $low && [lindex $other [lindex $along 0]] < $high
            && [lindex $other [lindex $across 1]] > [lindex $facing 0] && [lindex $other [lindex $across 0]] < [lindex $facing 1]} {
            return 1
        }
    }
    return 0
}

set neighbours [dict create]
set gaps 0
foreach first $names {
    foreach second $names {
        if {[string compare $first $second] >= 0} continue
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            result "overlap $first $second" 0 "the partitions overlap"
            continue
        }
        if {$y_overlap > 0} {
            set low [expr {min($ax1, $bx1)}]
            set high [expr {max($ax0, $bx0)}]
            set facing [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
            set axis x
        } elseif {$x_overlap > 0} {
            set low [expr {min($ay1, $by1)}]
            set high [expr {max($ay0, $by0)}]
            set facing [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
            set axis y
        } else {
            continue
        }
        if {[between $facing $low $high $axis $names $boxes [list $first $second]]} continue
        set gap [expr {($high - $low) / double($dbu)}]
        incr gaps
        dict lappend neighbours $first $second
        dict lappend neighbours $second $first
        result "channel $first $second" [expr {$gap <= $limit}] [format "%.2f um in %s, at most %.0f" $gap $axis $limit]
    }
}
foreach name $names {
    if {![dict exists $neighbours $name]} { result "channel $name" 0 "no partition faces it" }
}
if {!$gaps} { result channels 0 "no channel between partitions" }
finish
