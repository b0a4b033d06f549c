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
# the top sees the pins through an abstract without antenna figures, so each input gets a diode
# at its first cell and the top's wires into it stay protected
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
# upper layers take less of the tracks than the crowded lower ones
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route:"
report_corners

# repair on the routes
# detailed routes read about 0.25 ns later than the global ones on the worst paths
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.1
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold_ends.txt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $reports/setup_worst.txt
report_checks -path_delay min -digits 3 -fields {slew cap fanout} > $reports/hold_worst.txt

write_stage groute
