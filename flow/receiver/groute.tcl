source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $tracker_lef
foreach lib $slow_libs {
    read_liberty $lib
}
if {$tracker_lib ne ""} {
    read_liberty $tracker_lib
}
read_db $results/3_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# capacity held back for the detailed router
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
    -congestion_report_file $reports/4_congestion.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/4_groute_setup.rpt

write_db $results/4_groute.odb
