source flow/setup.tcl
source flow/scan.tcl
source flow/checks.tcl
set block [ord::get_db_block]

# first placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# spare groups of release 2.0, before the scan chains take in their flops
if {[info exists ::env(FLOW_SPARES)]} {
    source flow/spares.tcl
    add_release2_spares $block $spare_pitch clk_sys scan_en
}

# scan chains by location
set lengths [stitch_scan_chains $block $scan_chains $scan_columns]
puts "scan chains: $lengths"
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

# design repair
# every switching port gets a buffer of its own
buffer_ports
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
if {[info exists ::env(FLOW_SPARES)]} {
    release_spare_groups $block
    if {![report_spare_reach $block]} { error "a spare lies over 150 um from a free point" }
}

# checks
check_macros $block
global_connect
check_supplies $block
check_constrained

# timing at the slow corner
estimate_parasitics -placement
set reports $stage_out/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup_ends.txt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $reports/setup_worst.txt
set memory_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ $macro_pattern"] -filter "direction == output"]
report_checks -path_delay max -through $memory_outputs -group_path_count 4 -digits 3 > $reports/memory_read.txt
report_checks -path_delay max -through $memory_outputs -format end -group_path_count 8 -digits 3
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ $macro_pattern"] -filter "direction == input"]
report_checks -path_delay max -to $memory_inputs -format end -group_path_count 4 -digits 3

# functional mode alone, with the scan controls held
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
puts "functional mode:"
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage place
write_verilog $stage_out/$design.v
