source flow/setup.tcl
source flow/scan.tcl
source flow/checks.tcl
set block [ord::get_db_block]

# die and core
set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
routing_layers

# grid memories
# the pair lies on the south edge, face to face across its strip, the lower one mirrored
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {![string match $macro_pattern [[$inst getMaster] getName]]} continue; set inst }]]
if {[llength $macros] != $macro_count} {
    error "expected $macro_count grid memories, found [llength $macros]"
}
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_width [ord::dbu_to_microns [$core_box dx]]
set master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set macro_x [expr {$core_left + round(($core_width - $macro_width) / 2 / 0.48) * 0.48 + $macro_shift}]
set lower_y $core_bottom
set upper_y [expr {$lower_y + $macro_height + $macro_strip}]
place_macro -macro_name [[lindex $macros 0] getName] -location [list $macro_x $lower_y] -orientation MX
place_macro -macro_name [[lindex $macros 1] getName] -location [list $macro_x $upper_y] -orientation R0
foreach inst $macros { $inst setPlacementStatus FIRM }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops, before the power grid
set replaced [replace_scan_flops $block $scan_cells scan_en]
puts "scan flops: $replaced"

# pins
# the chain pins mirror each other about the middle of the north edge, so that res_out of one
# tracker lines up with res_in of its rotated neighbour across the channel
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}
set north_y [expr {$die_height - 0.5}]
set west_x $pin_corner_offset
set east_x [expr {$die_width - $pin_corner_offset}]
foreach {side patterns} $pin_groups {
    set names [pin_names $patterns]
    set count [llength $names]
    for {set index 0} {$index < $count} {incr index} {
        switch $side {
            west   { set x [expr {$west_x + $index * $pin_pitch}] }
            east   { set x [expr {$east_x - $index * $pin_pitch}] }
            middle { set x [expr {$die_width / 2 + ($index - ($count - 1) / 2.0) * 2 * $pin_pitch}] }
        }
        place_pin -pin_name [lindex $names $index] -layer $pin_layer -location [list $x $north_y] -pin_size {0.3 1.0}
    }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $power_width -pitch $power_pitch -offset $power_offset -spacing [expr {$power_pitch / 2 - $power_width}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# the memories' supply bars are upright on Metal4, so Metal5 straps cross them
define_pdn_grid -macro -name memory_grid -cells [$master getName] -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memory_grid -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch -offset $memory_strap_offset -spacing [expr {$memory_strap_pitch / 2 - $memory_strap_width}]
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
pdngen

check_macros $block
check_supplies $block
write_stage floorplan
