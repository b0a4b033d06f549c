set modes {func shift}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] reports.tcl]

# channels between the trackers
# soft blockages keep the bulk of the logic out of the partition channels,
# while buffers that repair adds on the scan and reset nets may still be legalized there
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core [$block getCoreArea]
set tracker_cell [[ord::get_db] findMaster $tracker_master]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set tracker_width [expr {[$tracker_cell getWidth] / double($dbu)}]
set tracker_height [expr {[$tracker_cell getHeight] / double($dbu)}]
set block_right [expr {$core_left + 2 * $tracker_width + $channel}]
set block_top [expr {$core_bottom + 2 * $tracker_height + $channel}]
set vertical [list [expr {$core_left + $tracker_width}] $core_bottom \
    [expr {$core_left + $tracker_width + $channel}] $block_top]
set horizontal [list $core_left [expr {$core_bottom + $tracker_height}] \
    $block_right [expr {$core_bottom + $tracker_height + $channel}]]
create_blockage -region $vertical -soft
create_blockage -region $horizontal -soft

# read data beside its SRAM
# the SRAM's access takes most of the cycle at the slow corner, so the registers that take its
# read data stay in a band of four rows along its pins; left free, a bank's registers gathered in
# one strip, and the data of its SRAM in the next strip crossed the pair (run 013, +0.08 ns);
# the placer keeps other cells out of a region, so the middle of each strip is left to them
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set band_height [expr {round(4 * $row_height * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band_height}]]
    } else {
        set band [list [$box xMin] [expr {[$box yMin] - $band_height}] [$box xMax] [$box yMin]]
    }
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[[$load getInst] getMaster] ne [$inst getMaster] && [[[$load getInst] getMaster] isSequential]} {
                dict lappend bands $band [$load getInst]
            }
        }
    }
}
set band_index 0
foreach {band members} $bands {
    set region [odb::dbRegion_create $block "read_data_$band_index"]
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region "read_data_$band_index"]
    foreach inst $members { $group addInst $inst }
    puts "read-data band $band_index: [llength $members] registers"
    incr band_index
}
if {$band_index != 6} { error "expected read-data registers beside six SRAMs, found $band_index" }

# first placement
global_placement -timing_driven -density $placement_density

# spare groups of release 2.0, before the scan chains take in their flops
if {[info exists ::env(FLOW_SPARES)]} {
    source flow/spares.tcl
    add_release2_spares $block $spare_pitch clk_sys scan_en
    if {[keep_release_ties $block] != 16} { error "expected the tie cells of 16 release bits" }
}

# scan chains by location
source [file join [file dirname [info script]] scan.tcl]
lassign [stitch_receiver_chains $block 4 2 $scan_stripes] lengths navigation
puts "scan segments: $lengths, with $navigation clk_nav flops in the last"
set out [open $stage_out/scan_segments.txt w]
puts $out $lengths
close $out
global_placement -incremental -timing_driven -density $placement_density
write_db $stage_out/global.odb

# reset tree
source [file join [file dirname [info script]] reset.tcl]
lassign [build_reset_tree $block $reset_driver $reset_group $reset_fanout $reset_buffer $reset_inverter reset_tree] \
    - trackers registers inverted removed added
puts "reset tree: $trackers trackers, $registers loads, $inverted inverted loads, $added cells in place of $removed"

# repair and legalize
# every switching port gets a buffer of its own
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# setup in both modes, each with its own constraints
estimate_parasitics -placement
puts "before repair:"
report_setup
repair_timing -setup
detailed_placement
check_placement -verbose
if {[info exists ::env(FLOW_SPARES)]} {
    if {[add_release_spares $block] != 16} { error "expected a spare beside each of 16 release bits" }
    check_placement -verbose
    release_spare_groups $block
    if {![report_spare_reach $block]} { error "a spare lies over 150 um from a free point" }
}

# reports
estimate_parasitics -placement
report_design_area
puts "after repair:"
report_setup
foreach scene [scene_names] {
    report_checks -scene $scene -path_delay max -group_path_count 20 -format end -digits 3 > $stage_out/setup_ends_$scene.txt
    report_checks -scene $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $stage_out/setup_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/limits.txt

# use of the top's column
# the column counts from the trackers' east edge, its halo included
set column_left [expr {round($block_right * $dbu)}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $column_left)}]
    if {[$box xMax] > $left} {
        set row_area [expr {$row_area + ([$box xMax] - $left) * double([$box getDY])}]
    }
}
set column_cells 0
set column_area 0.0
set channel_cells 0
set channel_area 0.0
set keepout_cells 0
set keepout_left [expr {[[$block getDieArea] xMax] - round($keepout_size * $dbu)}]
set keepout_top [expr {round($keepout_size * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[[$inst getBBox] xMax] > $keepout_left && [[$inst getBBox] yMin] < $keepout_top} {
        incr keepout_cells
    }
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[[$inst getBBox] xMin] >= $column_left} {
        incr column_cells
        set column_area [expr {$column_area + $area}]
    } else {
        incr channel_cells
        set channel_area [expr {$channel_area + $area}]
    }
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "column: %d cells, %.0f um2 in %.0f um2 of rows, %.1f%% used" \
    $column_cells [expr {$column_area / $um2}] [expr {$row_area / $um2}] [expr {100.0 * $column_area / $row_area}]]
puts [format "channels: %d cells, %.0f um2" $channel_cells [expr {$channel_area / $um2}]]
puts "keep-out: $keepout_cells cells"
if {$keepout_cells > 0} {
    error "cells lie in the keep-out"
}

write_stage place
write_verilog $stage_out/$design.v
