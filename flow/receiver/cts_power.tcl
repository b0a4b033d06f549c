# the top's tree stage of release 2.0 with the clock-tree plan for power (Power, section
# Clock-tree plan): as flow/receiver/cts.tcl, but the trees are built from the library's three
# smallest buffers, so that the branches that every cycle reaches, ahead of the gates and at the
# ungated registers, carry no 8x or 16x cells
set modes {func shift}
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] reports.tcl]
source flow/checks.tcl
set block [ord::get_db_block]
scale_estimates
set reports $stage_out/reports
file mkdir $reports

# clock trees
# the builder balances the top's sinks against the insertion that the tracker views carry at
# their clock pins, and runs the trunk from the south pin through the column into the channel
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
report_receiver_insertion
report_clock_skew -digits 3

# port budgets follow the tree
set ::clock_tree_built 1
read_modes
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts "before repair:"
report_corners

# repair at both corners in both modes
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# checks
check_macros $block
global_connect
check_supplies $block

# timing
puts "after repair:"
report_stage $reports
report_receiver_insertion

write_stage cts
