# SIGNOFF_MODE is func or shift; the layout flow leaves it unset and times both at once
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# clk_sys and clk_nav
set sys_period 8.138
set nav_period 10.0
if {$mode eq "shift"} {
    set sys_period 40.0
    set nav_period 40.0
}
create_clock -name clk_sys -period $sys_period [get_ports clk_sys]
create_clock -name clk_nav -period $nav_period [get_ports clk_nav]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set sys [at_mean_arrival clk_sys]
set nav [at_mean_arrival clk_nav]

# modem FFT stream
set_input_delay {*}$sys -max 3.7 [get_ports {fft_valid fft_data* fft_tag*}]
set_input_delay {*}$sys -min 0.0 [get_ports {fft_valid fft_data* fft_tag*}]
set_output_delay {*}$sys -max 3.7 [get_ports fft_ready]
set_output_delay {*}$sys -min 0.0 [get_ports fft_ready]

# sample stream
set_input_delay {*}$sys -max 3.3 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$sys -min 0.0 [get_ports {smp_valid smp_data*}]

# packet link
set_input_delay {*}$nav -max 5.0 [get_ports {link_rx_valid link_rx_data* link_tx_ready}]
set_input_delay {*}$nav -min 0.0 [get_ports {link_rx_valid link_rx_data* link_tx_ready}]
set_output_delay {*}$nav -max 5.0 [get_ports {link_rx_ready link_tx_valid link_tx_data*}]
set_output_delay {*}$nav -min 0.0 [get_ports {link_rx_ready link_tx_valid link_tx_data*}]

# scan, half the period outside
set scan_delay [expr {$sys_period / 2}]
set_input_delay {*}$sys -max $scan_delay [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$sys -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$sys -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$sys -min 0.0 [get_ports scan_out*]

# resets
# rst_sys_n and rst_nav_n are asynchronous and released through synchronizers in their own
# domains, so they are bounded in length and have no hold check
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_sys_n rst_nav_n}]
set_false_path -hold -from [get_ports {rst_sys_n rst_nav_n}]
if {$mode eq "shift"} {
    # the test bypass of the link's peer reset synchronizer takes the reset straight on to
    # link_rx_ready, whose 5 ns outside come on top of the reset's own bound
    set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_sys_n rst_nav_n}] -to [get_ports {link_rx_ready link_tx_valid link_tx_data*}]
}

# each tracker synchronizes its reset again, so the top's released reset only has to reach
# the tracker pins within a bound; the tracker bounds its own part
set_max_delay -ignore_clock_latency 3.0 -from [get_cells u_reset_sync.u_sync.q*] -to [get_pins u_tracker_*/rst_sys_n]
set_false_path -hold -to [get_pins u_tracker_*/rst_sys_n]

# crossings between clk_sys and clk_nav
# the link's FIFOs cross on Gray pointers behind synchronizers, so each path is bounded to the
# shorter period to keep the pointer bits within one write; in shift both clocks are one tester clock
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $sys_period -from [get_clocks clk_sys] -to [get_clocks clk_nav]
    set_max_delay -ignore_clock_latency $sys_period -from [get_clocks clk_nav] -to [get_clocks clk_sys]
    set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_nav]
    set_false_path -hold -from [get_clocks clk_nav] -to [get_clocks clk_sys]
}
