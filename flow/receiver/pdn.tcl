source [file join [file dirname [info script]] setup.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offsets
# one pair of straps on each layer runs down the middle of the channels between the trackers,
# since the rails there have no other way up
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tracker_cell [[ord::get_db] findMaster $tracker_master]
set channel_x [expr {[$tracker_cell getWidth] / double($dbu) + $channel / 2}]
set channel_y [expr {[$tracker_cell getHeight] / double($dbu) + $channel / 2}]
set top1_offset [expr {fmod($channel_x - $top1_stripe_width - $top1_stripe_spacing / 2, $top1_stripe_pitch)}]
set top2_offset [expr {fmod($channel_y - $top2_strap_width - $top2_strap_spacing / 2, $top2_strap_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_stripe_width \
    -spacing $top1_stripe_spacing -pitch $top1_stripe_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_strap_width \
    -spacing $top2_strap_spacing -pitch $top2_strap_pitch -offset $top2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# buffer SRAMs
# their supply bars run upright on Metal4, so horizontal Metal5 stripes cross them
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width \
    -spacing [expr {$sram_stripe_pitch / 2 - $sram_stripe_width}] -pitch $sram_stripe_pitch \
    -offset [expr {$sram_stripe_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# trackers
# their supply pins lie on TopMetal1 and are joined from the straps above only
define_pdn_grid -name tracker -macro -cells $tracker_master -grid_over_boundary
add_pdn_connect -grid tracker -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_out/pdn.odb
write_def $stage_out/pdn.def
