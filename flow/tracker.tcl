set design tracker

# outline
set die_width 1289.28
set die_height 1096.20
set core_margin_x 10.08
set core_margin_y 11.34

# grid memories
set macro_pattern RM_IHPSG13_1P_512x64_c*
set macro_count 2
set macro_strip 60.0
set macro_halo 4.0
# the pair stands 7.68 um west of the middle: its west edge then lies on the global router's
# 7.2 um grid, and the TopMetal1 stripes, whose via stacks block Metal2 to Metal5 at every row,
# stand 14 um and 11 um clear of its edges rather than 3 um
set macro_shift -7.68

# pins
set pin_layer Metal4
set pin_pitch 1.92
set pin_corner_offset 24.0
set pin_groups {
    west  {res_out_valid res_out_tag* res_out_data*}
    east  {res_in_valid res_in_tag* res_in_data*}
    middle {scan_out* scan_in* scan_en test_mode inst_id* rst_sys_n clk_sys}
}

# power grid
set power_pitch 37.80
set power_width 3.20
set power_offset 9.45
set memory_strap_pitch 20.00
set memory_strap_width 4.00
set memory_strap_offset 5.00

# scan
set scan_chains 2
set scan_columns 8
set scan_cells {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

# placement
set place_density 0.62

# repair on the global routes
# detailed routes read about 0.25 ns later than the global ones on the worst paths
set groute_setup_margin 0.3

# floorplan rules
set north_band 300.0
set utilization_band {0.51 0.56}
set top_signal_layer TopMetal1
set supply_pin_layer TopMetal1
