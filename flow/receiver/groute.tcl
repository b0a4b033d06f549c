source [file join [file dirname [info script]] setup.tcl]

# capacity held back for the detailed router
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
    -congestion_report_file $stage_out/congestion.txt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $stage_out/setup_paths.txt

write_db $stage_out/groute.odb
