create_clock -name clk_sys -period 2.0 [get_ports clk_sys]
