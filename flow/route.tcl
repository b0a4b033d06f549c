set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
set reports $stage_out/reports
file mkdir $reports

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
check_antennas

# fill cells alone, since decap cells break the kit's rule M1.b
unset_dont_use sg13g2_fill_*
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $block

# checks
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $reports/check_drc.rpt

# timing on extracted wires
extract_corners $stage_out/route.spef
report_corners
report_hold_share $block
report_design_area
write_path_reports $reports

write_stage route
