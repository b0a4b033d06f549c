source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

# the partition's constraints without the driving cell of its inputs, which the view
# would otherwise count into every arc
set source [open $tracker_sdc]
set kept [lsearch -all -inline -not [split [read $source] "\n"] set_driving_cell*]
close $source
set views_sdc [open $stage_out/tracker.sdc w]
puts $views_sdc [join $kept "\n"]
close $views_sdc
read_sdc $stage_out/tracker.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $stage_out/tracker.lef
write_timing_model -library_name tracker_slow $stage_out/tracker_slow.lib
