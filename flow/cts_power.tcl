# the tracker's tree stage of release 2.0 with the clock-tree plan for power (Power, section
# Clock-tree plan): as flow/cts.tcl, but the tree is built from the library's three smallest
# buffers, so that the branches that every cycle reaches, ahead of the gates and at the ungated
# registers, carry no 8x or 16x cells
set corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
source flow/clocks.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
scale_estimates
set reports $stage_out/reports

# clock tree
# the library's fanout limit of 8 binds the tree's nets too; 0.15 ns of skew on purpose lets
# the SRAM clocks lead the flops that capture the SRAM outputs
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -may_skew 0.15 \
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion
report_clock_skew -digits 3

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
puts "before repair:"
report_corners

# repair at both corners
# hold into the SRAMs needs a margin of 0.1 ns
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# checks
check_macros $block
global_connect
check_supplies $block
check_constrained

# timing
puts "after repair:"
report_corners
report_hold_share $block
report_insertion
report_design_area
write_path_reports $reports

write_stage cts
