lassign $argv top out sdc threads
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl
set_thread_count $threads

# barred cells
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1}
unset_dont_use sg13g2_slgcp_1

# registers stay one to one with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module [split $::env(SYNTH_BLACKBOX)] { if {$module ne ""} { lappend boxes -blackbox $module } }
# top-level parameters, as name=value words
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter [split $::env(SYNTH_PARAMETERS)] { if {$parameter ne ""} { lappend parameters -parameter $parameter } }
}

read_rtl -top $top {*}$boxes {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# a search effort from SYNTH_EFFORT, the tool's default without it
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} { set effort [list -effort $::env(SYNTH_EFFORT)] }
synthesize {*}$effort -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$top.v
