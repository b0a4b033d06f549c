source [file join [file dirname [info script]] setup.tcl]

proc instances_of {master_name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    set found {}
    foreach name [lsort -dictionary $names] {
        lappend found [$block findInst $name]
    }
    return $found
}

# die and core from the tracker block
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set tracker_cell [$db findMaster $tracker_master]
set tracker_width [expr {double([$tracker_cell getWidth]) / $dbu}]
set tracker_height [expr {double([$tracker_cell getHeight]) / $dbu}]
set block_width [expr {2 * $tracker_width + $channel}]
set block_height [expr {2 * $tracker_height + $channel}]
set core_left [expr {ceil($core_margin / $grid_step - 1e-6) * $grid_step}]
set core_bottom $core_left

set cell_area 0.0
set sram_cell [$db findMaster $sram_master]
set sram_area [expr {double([$sram_cell getWidth]) * [$sram_cell getHeight] / $dbu / $dbu}]
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $sram_master} {
            incr sram_count
        }
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set keepout_core_area [expr {pow($keepout_size - $core_margin, 2)}]
set column_area [expr {$cell_area * (1 + $cell_growth) / $column_utilization + $sram_count * $sram_area + $keepout_core_area}]
puts [format "column: %.0f um2 of cells, %.0f um2 with growth, %.0f um2 with the SRAMs and the keep-out" \
    $cell_area [expr {$cell_area * (1 + $cell_growth)}] $column_area]

# outline
# the column's rows run the core's whole height, which follows from the width by the aspect, so
# width and height are found together: the column widens a site at a time until its rows and
# those of the halo beside the trackers hold the column's area; the die's height is the width
# over the aspect, which lands on the manufacturing grid, and the core takes every whole row
# that leaves a margin above
set core_sites [expr {int(ceil(($block_width + $tracker_halo + $column_min_width) / $site_width - 1e-6))}]
while 1 {
    set core_right [expr {$core_left + $core_sites * $site_width}]
    set die_width [expr {$core_right + $core_left}]
    set die_height [expr {$die_width / $die_aspect}]
    set core_rows [expr {int(floor(($die_height - $core_bottom - $core_margin) / $row_height + 1e-6))}]
    set core_top [expr {$core_bottom + $core_rows * $row_height}]
    set column_width [expr {$core_right - $core_left - $block_width - $tracker_halo}]
    if {$core_top - $core_bottom >= $block_height && ($column_width + $tracker_halo) * ($core_top - $core_bottom) >= $column_area} break
    incr core_sites
}
puts [format "column: %.2f um wide over %.2f um" $column_width [expr {$core_top - $core_bottom}]]

# release 2.0 keeps the outline of the receiver that it replaces
if {[info exists ::env(FLOW_KEEP_OUTLINE_DEF)]} {
    set stream [open $::env(FLOW_KEEP_OUTLINE_DEF)]
    set kept_def [read $stream]
    close $stream
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $kept_def -> kept_width kept_height]} { error "no die area in $::env(FLOW_KEEP_OUTLINE_DEF)" }
    set die_width [expr {double($kept_width) / $dbu}]
    set die_height [expr {double($kept_height) / $dbu}]
    set core_right [expr {$die_width - $core_left}]
    set core_rows [expr {int(floor(($die_height - $core_bottom - $core_margin) / $row_height + 1e-6))}]
    set core_top [expr {$core_bottom + $core_rows * $row_height}]
    set column_width [expr {$core_right - $core_left - $block_width - $tracker_halo}]
    if {$core_top - $core_bottom < $block_height} { error "the kept outline does not hold the trackers" }
    puts [format "column: the kept outline holds %.0f%% of the area that the column's utilization asks" \
        [expr {100.0 * ($column_width + $tracker_halo) * ($core_top - $core_bottom) / $column_area}]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site $site
puts [format "die %.2f x %.2f um, aspect %.4f, core %.2f x %.2f um in %d rows" \
    $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_rows]

# scan flops, before the power grid
source flow/scan.tcl
set block [ord::get_db_block]
puts "scan flops: [replace_scan_flops $block $scan_cells scan_en]"

# routing tracks
# the lower layers take the cells' grid of 0.48 by 0.42 rather than the layers' own pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# tracker block
set column_left [expr {$core_left + $block_width + $tracker_halo}]
set upper_row [expr {$core_bottom + $tracker_height + $channel}]
set east_column [expr {$core_left + $tracker_width + $channel}]
foreach {name x y orientation} [list \
        u_tracker_1 $core_left $core_bottom R0 \
        u_tracker_0 $east_column $core_bottom R0 \
        u_tracker_2 $core_left $upper_row R180 \
        u_tracker_3 $east_column $upper_row R180] {
    set placed 0
    foreach inst [instances_of $tracker_master] {
        if {[string match *$name [$inst getName]]} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            incr placed
        }
    }
    if {$placed != 1} {
        error "found $placed instances of $tracker_master named *$name"
    }
}

# rows above the tracker block
# the rows that the die's height leaves above the trackers form a strip that only its own
# margin can route along, so it holds no logic
set block_top [expr {$core_bottom + $block_height}]
if {$core_top > $block_top} {
    create_blockage -region [list $core_left $block_top $column_left $core_top]
}

# keep-out of the synthesizer
set block [ord::get_db_block]
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_box [list [expr {round($keepout_left * $dbu)}] 0 \
    [expr {round($die_width * $dbu)}] [expr {round($keepout_size * $dbu)}]]
create_blockage -region [list $keepout_left 0 $die_width $keepout_size]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        odb::dbObstruction_create $block $layer {*}$keepout_box
    }
}

# buffer SRAMs, three face-to-face pairs above the keep-out
set sram_width [expr {double([$sram_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_cell getHeight]) / $dbu}]
set srams [instances_of $sram_master]
if {[llength $srams] != 6} {
    error "expected six instances of $sram_master, found [llength $srams]"
}
set sram_left [expr {floor(($core_right - $sram_width) / $site_width) * $site_width}]
set y [expr {$core_bottom + ceil(($keepout_size + $sram_keepout_gap - $core_bottom) / $row_height) * $row_height}]
set strip_rows [expr {ceil($sram_strip / $row_height)}]
foreach {lower upper} $srams {
    place_macro -macro_name [$lower getName] -location [list $sram_left $y] -orientation MX -exact
    set y [expr {$y + $sram_height}]
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height + ($strip_rows * $row_height)}]
    place_macro -macro_name [$upper getName] -location [list $sram_left $y] -orientation R0 -exact
    $lower setPlacementStatus FIRM
    $upper setPlacementStatus FIRM
    set y [expr {$y + $sram_height + $sram_pair_gap}]
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
}
set sram_top [expr {$y - $sram_pair_gap}]

# macro checks
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

set macros [concat [instances_of $tracker_master] $srams]
set core_box [$block getCoreArea]
foreach first $macros {
    lassign [box_of $first] x1 y1 x2 y2
    if {$x1 < [$core_box xMin] || $y1 < [$core_box yMin] || $x2 > [$core_box xMax] || $y2 > [$core_box yMax]} {
        error "[$first getName] lies outside the core"
    }
    if {[overlap [box_of $first] $keepout_box]} {
        error "[$first getName] overlaps the keep-out"
    }
    foreach second $macros {
        if {$first ne $second && [overlap [box_of $first] [box_of $second]]} {
            error "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "macros: [llength $macros] inside the core, apart from each other and from the keep-out"

# rows around macros and the keep-out
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
foreach row [$block getRows] {
    if {[overlap [box_of $row] $keepout_box]} {
        set origin [$row getOrigin]
        set name [$row getName]
        set sites [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / [$row getSpacing]}]
        set orientation [$row getOrient]
        set site_cell [$row getSite]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site_cell [lindex $origin 0] [lindex $origin 1] \
                $orientation HORIZONTAL $sites [$site_cell getWidth]
        }
    }
}

# pins
set south_left $column_left
set south_right [expr {$keepout_left - $pin_keepout_gap}]
set column_right $core_right
set channel_bottom [expr {$core_bottom + $tracker_height}]
set channel_top [expr {$channel_bottom + $channel}]
# clk_sys enters beside the keep-out, where the trunk starts
set clock_x [expr {$site_width * round(($south_right - $pin_spacing) / $site_width)}]
place_pin -pin_name clk_sys -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary
set south_right [expr {$clock_x - 2 * $pin_spacing}]
set_io_pin_constraint -region bottom:$south_left-$south_right \
    -pin_names [concat {rst_sys_n} [get_ports {fft_* smp_*}]]
set_io_pin_constraint -region top:$column_left-$column_right \
    -pin_names [concat {clk_nav rst_nav_n} [get_ports link_*]]
set_io_pin_constraint -region left:$channel_bottom-$channel_top \
    -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing

# release 2.0 keeps every signal pin of the receiver that it replaces, shape for shape
if {[info exists ::env(FLOW_KEEP_OUTLINE_DEF)]} {
    set pins_section [string range $kept_def [string first "\nPINS " $kept_def] [string first "\nEND PINS" $kept_def]]
    set kept 0
    foreach {- name layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- \
        {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $pins_section] {
        set width [expr {double($x1 - $x0) / $dbu}]
        set height [expr {double($y1 - $y0) / $dbu}]
        if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
        set centre_x [expr {($x + ($orient in {N FS} ? ($x0 + $x1) / 2.0 : -($x0 + $x1) / 2.0)) / $dbu}]
        set centre_y [expr {($y + ($orient in {N FN} ? ($y0 + $y1) / 2.0 : -($y0 + $y1) / 2.0)) / $dbu}]
        place_pin -pin_name [string map {\\ {}} $name] -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height]
        incr kept
    }
    puts "pins: $kept kept from $::env(FLOW_KEEP_OUTLINE_DEF)"
    if {$kept != [llength [get_ports *]]} { error "kept $kept pins of [llength [get_ports *]] signal ports" }
}

puts [format "tracker block %.2f x %.2f um, column %.2f to %.2f um, SRAMs from x %.2f, top of the stack %.2f um" \
    $block_width $block_height $column_left $column_right $sram_left $sram_top]

write_db $stage_out/floorplan.odb
write_def $stage_out/floorplan.def
