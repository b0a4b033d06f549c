source [file join [file dirname [info script]] setup.tcl]

# capacity held back for the detailed router
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
    -congestion_report_file $stage_out/congestion.txt

estimate_parasitics -global_routing
puts "both modes:"
report_worst_slack -max -digits 3
report_tns -digits 3

# functional mode alone
set ::env(SIGNOFF_MODE) func
read_constraints $sdc_file
estimate_parasitics -global_routing
puts "functional mode:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $stage_out/setup_ends.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $stage_out/setup_paths.txt

write_db $stage_out/groute.odb
