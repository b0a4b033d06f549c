# supply straps above the trackers
# the rows above the trackers lie past the last whole pair of TopMetal2 straps, and the grid
# generator feeds them by a pair of its own 4 um apart, which TM2.bR forbids beside straps over
# 5 um wide; this swaps that pair for one at the grid's own width and spacing once the layout is
# routed, so that placement and trees stay as they were
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set core_box [$block getCoreArea]
set core_bottom [$core_box yMin]
set core_height [expr {([$core_box yMax] - $core_bottom) / double($dbu)}]
set tracker_cell [[ord::get_db] findMaster $tracker_master]
set channel_y [expr {[$tracker_cell getHeight] / double($dbu) + $channel / 2}]
set top2_offset [expr {fmod($channel_y - $top2_strap_width - $top2_strap_spacing / 2, $top2_strap_pitch)}]
set pair_height [expr {2 * $top2_strap_width + $top2_strap_spacing}]
set last_pair [expr {floor(($core_height - $top2_offset - $pair_height + $top2_strap_width / 2) / $top2_strap_pitch)}]
set last_top [expr {$top2_offset + $last_pair * $top2_strap_pitch + $pair_height - $top2_strap_width / 2}]
set top_room [expr {$core_height - $last_top}]
if {$top_room < $pair_height + 2 * $top2_strap_width} { error "no room for a pair of straps above the trackers" }
set room_bottom [expr {$core_bottom + round($last_top * $dbu)}]

# the generator's straps there, their vias and their pin shapes
set nets [list [$block findNet VSS] [$block findNet VDD]]
set removed 0
foreach net $nets {
    foreach swire [$net getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box yMin] > $room_bottom} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box yMin] <= $room_bottom} continue
                set layers [[$box getBlockVia] getTopLayer]
                if {$layers ne $top_metal2} continue
            } elseif {[$box getTechLayer] ne $top_metal2 || [$box yMin] <= $room_bottom} {
                continue
            }
            odb::dbSBox_destroy $box
            incr removed
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $top_metal2 && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $straps} {
                        odb::dbBox_destroy $box
                    }
                }
            }
        }
    }
}
puts "straps above the trackers: $removed shapes of the generator removed"

# the new pair, with vias to every TopMetal1 shape of its net that crosses it whole, of the size
# that the generator gave that shape's width elsewhere. The stubs above the trackers of the two
# nets start and end at different heights, so the pair takes the order in which both straps cross
# all stubs of their own net with the most room, and lies in the middle of that room
set via_of_width {}
foreach net $nets {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [[$box getBlockVia] getTopLayer] eq $top_metal2} {
                set via [$box getBlockVia]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $top_metal1} { dict set via_of_width [$via_box getDX] $via }
                }
            }
        }
    }
}
set core_top [$core_box yMax]
foreach net $nets {
    set low $room_bottom
    set high $core_top
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal1 || [$box yMin] <= $room_bottom} continue
            set low [expr {max($low, [$box yMin])}]
            set high [expr {min($high, [$box yMax])}]
        }
    }
    dict set reach [$net getName] [list $low $high]
}
set gap [expr {round($top2_strap_spacing * $dbu)}]
set width [expr {round($top2_strap_width * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]
set best ""
foreach order {{VSS VDD} {VDD VSS}} {
    lassign [dict get $reach [lindex $order 0]] lower_low lower_high
    lassign [dict get $reach [lindex $order 1]] upper_low upper_high
    set low [expr {max($lower_low, $room_bottom + $clearance)}]
    set high $upper_high
    set room [expr {$high - $low - 2 * $width - $gap}]
    if {$room < 0 || $low + $width > $lower_high || $high - $width < $upper_low} continue
    if {$best eq "" || $room > [lindex $best 1]} { set best [list $order $room $low] }
}
if {$best eq ""} { error "no room for a pair of straps that crosses the stubs above the trackers" }
lassign $best order room low
set bottom [expr {$low + $room / 2}]
set added 0
foreach name $order {
    set net [$block findNet $name]
    set top [expr {$bottom + $width}]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $top_metal2 [$core_box xMin] $bottom [$core_box xMax] $top STRIPE
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    odb::dbBox_create $bpin $top_metal2 [$core_box xMin] $bottom [$core_box xMax] $top
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
        if {[$box yMin] > $bottom || [$box yMax] < $top} continue
        foreach via_width [lsort -integer -decreasing [dict keys $via_of_width]] {
            if {$via_width <= [$box getDX]} {
                odb::dbSBox_create $swire [dict get $via_of_width $via_width] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($bottom + $top) / 2}] STRIPE
                incr added
                break
            }
        }
    }
    puts [format "straps above the trackers: %s from %.2f um" $name [expr {double($bottom) / $dbu}]]
    set bottom [expr {$top + $gap}]
}
puts "straps above the trackers: 2 straps and $added vias added"
