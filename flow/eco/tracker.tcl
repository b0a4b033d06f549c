set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/parasitics.tcl
source flow/eco/spares.tcl
set block [ord::get_db_block]
set reports $stage_out/reports
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set spare_pitch 200.0

# release 1.0 as routed
extract_corners $stage_out/before.spef
puts "before the change:"
report_corners

# spare groups in the sites that fill held
remove_fillers
global_route -start_incremental
set before [instance_names $block]
add_spare_groups $block $spare_pitch
legalize_new_cells $block [new_instances $block $before]
check_placement -verbose
global_route -end_incremental

# routes of the ties, and of the wires that the new cells displace
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $reports/route_drc_$round.rpt -verbose 1
}
unset_dont_use sg13g2_fill_*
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
extract_corners $stage_out/eco.spef
puts "after the change:"
report_corners
report_hold_share $block
report_design_area
write_path_reports $reports

write_stage eco
