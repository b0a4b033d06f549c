create_clock -name clk_sys -period 8.138 [get_ports clk_sys]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
