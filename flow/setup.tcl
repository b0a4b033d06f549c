set level $::env(FLOW_LEVEL)
set stage_in $::env(FLOW_IN)
set stage_out $::env(FLOW_OUT)
source flow/$level.tcl
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }

source flow/libraries.tcl

if {[file extension $stage_in] eq ".odb"} {
    read_db $stage_in
} else {
    read_verilog $stage_in
    link_design $design
}

# constraints that match nothing stop the stage
if {![info exists sdc]} { set sdc constraints/$level.sdc }
with_output_to_variable sdc_messages { read_sdc $sdc }
puts $sdc_messages
if {[regexp -line {^.*(not found|matches nothing).*$} $sdc_messages unmatched]} {
    error "$sdc: $unmatched"
}

source $platform/setRC.tcl
proc routing_layers {} { set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1 }
if {[llength [[ord::get_db_block] getTrackGrids]]} { routing_layers }
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
unset_dont_use sg13g2_slgcp_1

proc write_stage {name} {
    write_db $::stage_out/$name.odb
    write_def $::stage_out/$name.def
}
