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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold_ends.txt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $reports/setup_worst.txt
report_checks -path_delay min -digits 3 -fields {slew cap fanout} > $reports/hold_worst.txt

write_stage route
