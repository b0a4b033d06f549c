set corners {slow typ fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source flow/checks.tcl
set block [ord::get_db_block]
if {[info exists top2_pair_above_trackers]} {
    source [file join [file dirname [info script]] straps.tcl]
}

# checks of the routed database
check_placement -verbose
check_macros $block
global_connect
check_supplies $block
if {[check_antennas]} { error "antenna violations remain" }
if {[check_wiring]} { error "the wiring has faults" }

# a net that repair named after a port it does not reach would join that port in a netlist
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        puts "renamed [$net getName], which does not reach its namesake port"
        $net rename [regsub -all {[][]} inner_[$net getName] _]
    }
}

# layout and netlist
write_db $stage_out/$design.odb
write_def $stage_out/$design.def
write_verilog -remove_cells $fill_cells $stage_out/$design.v

# parasitics for each corner, scaled as the sign-off scales the rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_out/$design.spef
set in [open $stage_out/$design.spef]
set text [read $in]
close $in
foreach corner $corners {
    set out [open $stage_out/${design}_$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF"]
    close $out
}
