set modes {func shift}
set corners {slow fast}
set ::clock_tree_built 1
source flow/receiver/setup.tcl
source flow/receiver/parasitics.tcl
source flow/receiver/reports.tcl
source flow/checks.tcl
source flow/eco/spares.tcl
source flow/eco/release.tcl
set block [ord::get_db_block]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set reports $stage_out/reports
file mkdir $reports
set spare_pitch 200.0

# release 1.0 as routed
extract_scenes $stage_out/before.spef
puts "before the change:"
report_corners

# the change and the spare groups, in the sites that fill held
remove_fillers
global_route -start_incremental
set before [instance_names $block]
add_release_number $block
add_spare_groups $block $spare_pitch

# repair of the new nets on the extracted wires of the rest; the cells of 1.0 stay as they are
# a hold margin just under zero keeps the repair from padding endpoints of 1.0 that meet hold
set release_hold_margin -0.001
set kept [lmap inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst isDoNotTouch]} continue
    set inst
}]
foreach inst $kept { $inst setDoNotTouch 1 }
repair_design -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $release_hold_margin
foreach inst $kept { $inst setDoNotTouch 0 }
legalize_new_cells $block [new_instances $block $before]
check_placement -verbose
global_route -end_incremental

# routes of the new and changed nets, and of the wires that the new cells displace
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc_$round.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# checks
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $reports/check_drc.rpt
puts "antenna violations: [check_antennas]"
if {![report_spares $block]} { puts "spare reach: over 150 um" }

# timing on extracted wires
extract_scenes $stage_out/eco.spef
puts "after the change:"
report_stage $reports
report_release_paths $reports
report_receiver_insertion

write_stage eco
