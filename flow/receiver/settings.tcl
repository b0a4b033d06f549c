# inputs
set design receiver
set stage_in $::env(FLOW_IN)
set stage_out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc_file constraints/receiver.sdc
set tracker_lef [expr {[info exists ::env(TRACKER_LEF)] ? $::env(TRACKER_LEF) : ""}]
set tracker_lib [expr {[info exists ::env(TRACKER_LIB)] ? $::env(TRACKER_LIB) : ""}]
set threads $::env(FLOW_THREADS)

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/${sram_master}_slow_1p08V_125C.lib]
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
set tracker_halo 30.0

# column width from the top's cell area
# synthesis area grows by repair, scan flops, the clock tree and hold buffers before routing
set column_min_width 920.0
set cell_growth 0.35
set column_utilization 0.60
set keepout_size 450.0
set sram_strip 90.0
set sram_pair_gap 10.0
set sram_keepout_gap 20.0
# rails on a row edge that meets a macro would lie on its Metal1 obstruction
set row_halo 1.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_spacing 2.0
set pin_keepout_gap 10.0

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

# routing layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# global route
# Metal2 and Metal3 reach the cell pins and are held back most
set routing_adjustments {Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
