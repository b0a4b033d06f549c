set modes {func shift}
set corners {slow fast}
set ::clock_tree_built 1
source flow/receiver/setup.tcl
source flow/receiver/parasitics.tcl
source flow/receiver/reports.tcl
source flow/checks.tcl
source flow/eco/spares.tcl
source flow/eco/release.tcl
source flow/eco/capacity.tcl
set block [ord::get_db_block]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set reports $stage_out/reports
file mkdir $reports

# release 1.1 as routed
extract_scenes $stage_out/before.spef
puts "before the change:"
report_corners
set before [cell_places $block]

# connections of cells already placed, fill left in place
global_route -start_incremental
set_release_bits $block
set_capacity_field $block
foreach net $touched_nets { drop_wire $net }
puts "nets rewired: [llength $touched_nets]"
global_route -end_incremental

# routes of the rewired nets and of the wires that they displace
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_placement -verbose
check_supplies $block

# checks
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $reports/check_drc.rpt
set antennas [check_antennas]
puts "antenna violations: $antennas"
set changed [compare_cells $block $before]
set out [open $stage_out/spares_used.txt w]
foreach inst $used_spares { puts $out [$inst getName] }
close $out

# timing on extracted wires, which no repair can mend, since no cell may be added
extract_scenes $stage_out/eco.spef
puts "after the change:"
report_stage $reports
report_release_paths $reports
report_receiver_insertion
set through [get_pins -of_objects [get_cells [lmap inst $used_spares { $inst getName }]] -filter "direction == output"]
set worst {}
foreach scene [scene_names] {
    foreach {check delay} {setup max hold min} {
        set slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1] {
            get_property $path slack }]]
        dict set worst $check [expr {[dict exists $worst $check] ? min([dict get $worst $check], $slack) : $slack}]
        set path [lindex [find_timing_paths -scene $scene -path_delay $delay -through $through -group_path_count 1] 0]
        if {$path eq ""} { error "no $check path through the changed cells in $scene" }
        puts [format "changed paths: %-10s %-5s %7.3f to %s" $scene $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        report_checks -scene $scene -path_delay $delay -through $through -digits 3 -fields {slew cap fanout} \
            > $reports/changed_${check}_$scene.txt
    }
}
puts [format "worst slack: setup %.3f, hold %.3f" [dict get $worst setup] [dict get $worst hold]]

if {$changed || $antennas || [dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
    write_db $stage_out/failed.odb
    error "the metal change leaves $changed cells changed, $antennas antenna violations or negative slack"
}
write_stage eco
