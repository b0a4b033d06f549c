set ::clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
set block [ord::get_db_block]

# checks of the routed database
check_placement -verbose
check_macros $block
global_connect
check_supplies $block
if {[check_antennas]} { error "antenna violations remain" }
if {[check_wiring]} { error "the wiring has faults" }

# layout, netlist and abstract
write_db $stage_out/$design.odb
write_def $stage_out/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_out/$design.v
write_abstract_lef -bloat_occupied_layers $stage_out/$design.lef
