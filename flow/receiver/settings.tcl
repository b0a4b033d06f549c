# inputs
set design receiver
set stage_in $::env(FLOW_IN)
set stage_out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc_file constraints/receiver.sdc
set tracker_lef [expr {[info exists ::env(TRACKER_LEF)] ? $::env(TRACKER_LEF) : ""}]
set tracker_views [expr {[info exists ::env(TRACKER_VIEWS)] ? $::env(TRACKER_VIEWS) : ""}]
set threads $::env(FLOW_THREADS)

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
# the SRAM has no view at -40 C, so its -55 C view stands in at the fast corner
set corner_libraries [list \
    slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram_master}_slow_1p08V_125C.lib] \
    typ [list sg13g2_stdcell_typ_1p20V_25C.lib ${sram_master}_typ_1p20V_25C.lib] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_master}_fast_1p32V_m55C.lib]]
set liberty_copies [file join [file dirname $stage_out] liberty]
set dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set tracker_master tracker
set channel 60.0
set core_margin 30.0
# the core's corner lies on both the site width and the Metal1 track pitch
set grid_step 3.36
# the outline, width over height
set die_aspect 1.6
set tracker_halo 30.0

# column width from the top's cell area
# the routed top of run 013 held 1.39 times the synthesized area, after repair, scan flops, the
# clock tree and hold buffers
set column_min_width 920.0
set cell_growth 0.39
set column_utilization 0.60
set keepout_size 450.0
# each SRAM pair's strip opens only to the west, so every net of the pair passes its mouth; at
# 90 um the top strip's mouth was 116 tracks over at global route, at 120 um 14 edges by one
set sram_strip 120.0
set sram_pair_gap 10.0
set sram_keepout_gap 20.0
# rows keep clear of the macros: a cell's N-well reaches 0.24 um past its sides and 0.39 um past
# its top, an SRAM's to its edge, and N-wells of different nets stand 1.8 um apart
set row_halo 3.0

# scan flops in place of plain ones
set scan_cells {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_stripes 12

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_spacing 2.0
set pin_keepout_gap 10.0
set clock_pin_layer Metal4

# power grid
set rail_width 0.44
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set top1_stripe_width 4.0
set top1_stripe_spacing 20.0
set top1_stripe_pitch 75.6
set top2_strap_width 8.0
set top2_strap_spacing 20.0
set top2_strap_pitch 100.0

# placement
set placement_density 0.60
set reset_driver u_reset_sync.u_bypass
set reset_group u_reset_sync.*
set reset_fanout 8
set reset_buffer sg13g2_buf_8
set reset_inverter sg13g2_inv_8

# clock tree
# the library's fanout limit of 8 binds the tree's nets too
set clock_cluster_size 8
set clock_max_skew 0.25
# hold into the SRAMs needs a margin of 0.1 ns
set hold_margin 0.1

# routing layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# global route
# Metal2 and Metal3 reach the cell pins and are held back most
set routing_adjustments {Metal2 0.4 Metal3 0.45 Metal4 0.15 Metal5 0.1 TopMetal1 0.05}
# detailed routes read about 0.25 ns later than the global ones on the worst paths
set route_setup_margin 0.3
# the sign-off's extraction gave SRAM data inputs 3% more slew than the flow's, over the 0.38 ns
# limit of the SRAM's fast view
set slew_margin 10
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# detailed route
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# change on the routed database
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set port_buffer sg13g2_buf_4
