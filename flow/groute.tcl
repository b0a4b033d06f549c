set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
scale_estimates
set reports $stage_out/reports
file mkdir $reports

# partition pins
# each input gets a diode at its first cell, so that the top's wires into the pin stay protected
# whatever the top's router makes of the abstract
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [odb::dbInst_create $block $diode "pin_diode_[incr diodes]"]
        lassign [[$iterm getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
    }
}
puts "partition pin diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# global route
# the strip's wires run upright in the columns beside the SRAM pair, where Metal2 is needed most
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route:"
report_corners

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $groute_setup_margin -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# timing
puts "after repair:"
report_corners
report_hold_share $block
report_design_area
write_path_reports $reports

write_stage groute
