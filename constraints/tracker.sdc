# SIGNOFF_MODE is func or shift; the layout flow leaves it unset and times both at once
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# clk_sys
set period 8.138
if {$mode eq "shift"} { set period 40.0 }
create_clock -name clk_sys -period $period [get_ports clk_sys]
set_clock_uncertainty -setup 0.25 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$mode eq "func"} {
    # scan multiplexers select the functional data
    set_case_analysis 0 [get_ports scan_en]
    # clock gates and reset synchronizers work as in use
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # scan multiplexers select the chain
    set_case_analysis 1 [get_ports scan_en]
    # clock gates are open and resets come straight from the pin
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sys]

# residual chain
# the minimum input delay of -0.3 ns makes this tracker carry the hold margin for a neighbour
# whose clock arrives up to 0.3 ns earlier, so the channels between trackers need no hold buffers
set_input_delay {*}$outside -max 4.2 [get_ports {res_in_* inst_id*}]
set_input_delay {*}$outside -min -0.3 [get_ports {res_in_* inst_id*}]
set_output_delay {*}$outside -max 4.2 [get_ports res_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports res_out_*]

# scan
set scan_input 4.2
set scan_output 4.2
if {$mode eq "shift"} {
    set scan_input 22.0
    set scan_output 10.0
}
set_input_delay {*}$outside -max $scan_input [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min -0.3 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_output [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_sys_n is asynchronous and released through the tracker's own synchronizer, so it is
# bounded in length and has no hold check; a layout flow can bound it tighter (flow_reset_bound),
# since the tracker's view hands the length of its test bypass to the top
set reset_bound 5.0
if {[info exists ::flow_reset_bound]} { set reset_bound $::flow_reset_bound }
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_sys_n]
set_false_path -hold -from [get_ports rst_sys_n]
