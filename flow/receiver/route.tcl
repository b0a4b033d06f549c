set modes {func shift}
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] reports.tcl]
source flow/checks.tcl
set block [ord::get_db_block]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set reports $stage_out/reports
file mkdir $reports

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# antennas left by the router's own cure
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc_$round.rpt -verbose 1
}

# fill cells alone, since decap cells break the kit's rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# checks
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $reports/check_drc.rpt
puts "antenna violations: [check_antennas]"

# timing on extracted wires
extract_scenes $stage_out/route.spef
puts "routed:"
report_stage $reports
report_receiver_insertion

write_stage route
