# spare groups of release 2.0, placed with the logic after the first global placement
# each group holds the logic cells of release 1.1 and a scan flop behind a clock gate of its own;
# the gate's enable is tied low, so the flop's clock stands still in functional mode and opens
# only for scan shift, which stitches the flop into a chain like any other
source flow/eco/spares.tcl
if {[info commands port_net] eq ""} { source flow/scan.tcl }

# a group within about 150 um of every free point of the core
set spare_pitch 200.0

set spare_register_cells {gate sg13g2_slgcp_1 flop sg13g2_sdfrbpq_1}

# the group's tie-low net that has a free pin left, made anew if none has
proc spare_low_net {block index x y} {
    for {set tie 0} {1} {incr tie} {
        set net [$block findNet spare_${index}_zero$tie]
        if {$net eq "NULL"} {
            set inst [place_new_cell $block $::spare_tie_cell spare_${index}_low$tie $x $y]
            $inst setDoNotTouch 1
            set net [odb::dbNet_create $block spare_${index}_zero$tie]
            $net setSigType SIGNAL
            [$inst findITerm L_LO] connect $net
            $net setDoNotTouch 1
            return $net
        }
        # the tie cell's own pin and its loads
        if {[llength [$net getITerms]] <= $::spare_tie_fanout} { return $net }
    }
}

# the flop and its gate: clock from the level's clock port, scan enable from its port, data tied
# low and reset held off by the group's tie-high cell
# the gate's enable is the flop's own output, so one clock clears whatever the flop holds after
# power-up or a scan load, and the gate then stays shut; a constant enable would stop the timer
# from seeing the clock, and leave the next scan flop's input untimed
proc add_spare_register {block index x y clock scan_enable} {
    set gate [place_new_cell $block [dict get $::spare_register_cells gate] spare_${index}_gate $x $y]
    set flop [place_new_cell $block [dict get $::spare_register_cells flop] spare_${index}_flop $x $y]

    [$gate findITerm CLK] connect $clock
    [$gate findITerm SCE] connect $scan_enable
    set gated [odb::dbNet_create $block spare_${index}_clock]
    [$gate findITerm GCLK] connect $gated
    [$flop findITerm CLK] connect $gated
    [$flop findITerm SCE] connect $scan_enable

    set state [odb::dbNet_create $block spare_${index}_state]
    [$flop findITerm Q] connect $state
    [$gate findITerm GATE] connect $state

    set low [spare_low_net $block $index $x $y]
    $low setDoNotTouch 0
    [$flop findITerm D] connect $low
    $low setDoNotTouch 1

    set high [$block findInst spare_${index}_high]
    set one [odb::dbNet_create $block spare_${index}_one]
    $one setSigType SIGNAL
    $high setDoNotTouch 0
    [$high findITerm L_HI] connect $one
    $high setDoNotTouch 1
    [$flop findITerm RESET_B] connect $one
    $one setDoNotTouch 1
    return [list $gate $flop]
}

# the group's cells in two rows of legal sites at the target, the flop and its gate in one and
# the logic in the other, held there while the rest of the design is placed around them
proc fix_spare_group {block index x y} {
    lassign [spare_rows $block] bottom height spans
    set row [expr {int(floor(($y - $bottom) / $height))}]
    set usable {}
    foreach shift {0 10 -10 20 -20 30 -30 40 -40 50 -50 60 -60} {
        set usable {}
        foreach offset {0 1 -1 2 -2 3 -3} {
            set candidate [expr {$row + $offset}]
            if {![dict exists $spans $candidate]} continue
            foreach span [dict get $spans $candidate] {
                if {$x + $shift >= [lindex $span 0] + 15 && $x + $shift <= [lindex $span 1] - 15} { lappend usable $candidate; break }
            }
            if {[llength $usable] == 2} break
        }
        if {[llength $usable] == 2} { set x [expr {$x + $shift}]; break }
    }
    if {[llength $usable] < 2} { error "spare group $index: no two rows near $x $y" }
    set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set lines [list [list [lindex $usable 0] {flop gate}] [list [lindex $usable 1] {inv buf nand nor aoi mux xor high low0 low1 low2}]]
    foreach line $lines {
        lassign $line index_of_row kinds
        set cells {}
        set width 0.0
        foreach kind $kinds {
            set inst [$block findInst spare_${index}_$kind]
            if {$inst eq "NULL"} continue
            lappend cells $inst
            set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
        }
        set span {}
        foreach candidate [dict get $spans $index_of_row] {
            if {$x >= [lindex $candidate 0] + 15 && $x <= [lindex $candidate 1] - 15} { set span $candidate }
        }
        if {$span eq ""} { error "spare group $index: no row span at $x" }
        lassign $span left right
        set start [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set start [expr {$left + round(($start - $left) / $site) * $site}]
        set row_y [expr {$bottom + $index_of_row * $height}]
        set orient {}
        foreach candidate [$block getRows] {
            if {abs([microns [[$candidate getBBox] yMin]] - $row_y) < 0.01} { set orient [$candidate getOrient] }
        }
        foreach inst $cells {
            $inst setOrient $orient
            $inst setLocation [dbu $start] [dbu $row_y]
            $inst setPlacementStatus FIRM
            set start [expr {$start + [microns [[$inst getMaster] getWidth]]}]
        }
    }
}

# after legalization the groups are placed like any other cell
proc release_spare_groups {block} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc add_release2_spares {block pitch clock_port scan_enable_port} {
    set clock [[$block findBTerm $clock_port] getNet]
    set scan_enable [port_net $block $scan_enable_port]
    set index 0
    foreach target [spare_targets $block $pitch] {
        lassign $target x y
        add_spare_group $block $index $x $y
        add_spare_register $block $index $x $y $clock $scan_enable
        fix_spare_group $block $index $x $y
        incr index
    }
    puts "spare groups: $index at a pitch of $pitch um, each with a gated scan flop"
    return $index
}

# a group reaches a point if its free NOR, inverter, buffer and flop all lie within the limit
proc report_spare_reach {block {limit 150.0}} {
    set kinds {nor inv buf flop}
    set centres [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(nor|inv|buf|flop)$} [$inst getName] -> index kind]} continue
        set box [box_microns [$inst getBBox]]
        dict set centres $kind $index [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
            [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    }
    set worst 0.0
    foreach kind $kinds {
        if {![dict exists $centres $kind]} { error "no spare $kind in the layout" }
        set farthest 0.0
        foreach point [spare_free_points $block $::spare_sample] {
            lassign $point x y
            set nearest 1e9
            dict for {index centre} [dict get $centres $kind] {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
        puts [format "spare reach, %s: every free point within %.1f um" $kind $farthest]
        set worst [expr {max($worst, $farthest)}]
    }
    return [expr {$worst <= $limit}]
}

# each release bit keeps its own tie cell from repair
proc keep_release_ties {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {\.g_release\\?\[(\d+)\\?\]\.u_tie\.g_(high|low)\.u_cell$} [$inst getName]]} continue
        $inst setDoNotTouch 1
        incr count
    }
    return $count
}

# once the design is legal, a spare tie of the other polarity beside each release bit's tie cell,
# so that a metal change can raise the release number; only the new cells move
proc add_release_spares {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp {\.g_release\\?\[(\d+)\\?\]\.u_tie\.g_(high|low)\.u_cell$} [$inst getName] -> bit polarity]} continue
        set other [expr {$polarity eq "high" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        lassign [$inst getLocation] x y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        set spare [place_new_cell $block $other spare_release_$bit [microns $x] [microns $y]]
        $spare setDoNotTouch 1
        lappend spares $spare
    }
    if {[llength $spares]} { legalize_new_cells $block $spares }
    puts "release bits: [llength $spares] tie cells kept, each with a spare of the other polarity beside it"
    return [llength $spares]
}
