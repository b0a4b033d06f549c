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
scale_estimates
set reports $stage_out/reports
file mkdir $reports

# tracker pins
# the abstract carries no antenna figures, so a diode stands beside each tracker input and
# beside each of the top's gates that a tracker drives
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach tracker [$block getInsts] {
    if {[[$tracker getMaster] getName] ne $tracker_master} continue
    foreach pin [$tracker getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        set guarded {}
        if {[$pin isInputSignal]} {
            set guarded [list $pin]
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend guarded $load }
            }
        }
        foreach load $guarded {
            set inst [odb::dbInst_create $block $diode "antenna_tracker_[incr diodes]"]
            set box [$load getBBox]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
        }
    }
}
puts "tracker pin diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# global route
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route:"
report_corners

# repair on the routes
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# timing
puts "after repair:"
report_stage $reports
report_receiver_insertion

write_stage groute
