source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$tracker_lef ne ""} {
    read_lef $tracker_lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {$tracker_lib ne ""} {
    read_liberty $tracker_lib
}

if {[file extension $stage_in] eq ".odb"} {
    read_db $stage_in
} elseif {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $design
}

proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts $messages
    if {[regexp -line {^.*(not found|matches nothing).*$} $messages unmatched]} {
        error "$file: $unmatched"
    }
}

read_constraints $sdc_file
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use sg13g2_slgcp_1
