set modes {func shift}
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] reports.tcl]
source flow/checks.tcl
set block [ord::get_db_block]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set reports $stage_out/reports
file mkdir $reports

# timing of the routed wires
extract_scenes $stage_out/before.spef
puts "before the change:"
report_corners

# repair on the extracted wires
# the sign-off's own extraction moves hold by some tens of picoseconds, so the ends keep a margin
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin

# nets shared by stacked SRAMs, where the settings ask for it: the pins of the SRAMs beyond the
# nearest to the driver get a buffer of their own at their centre
if {[info exists sram_split_span]} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set sram_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[[[$iterm getInst] getMaster] getName] eq $sram_master} { lappend sram_pins $iterm }
        }
        if {$driver eq "" || [llength $sram_pins] < 2} continue
        lassign [[$driver getInst] getLocation] dx dy
        set pins [lsort -real -index 1 [lmap iterm $sram_pins {
            lassign [$iterm getAvgXY] - x y
            list $iterm [expr {hypot($x - $dx, $y - $dy)}] $x $y
        }]]
        set far [lrange $pins 1 end]
        if {[ord::dbu_to_microns [expr {round([lindex $pins end 1] - [lindex $pins 0 1])}]] < $sram_split_span} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $far { lindex $pin 2 }]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $far { lindex $pin 3 }]] / double([llength $far]))}]
        set loads [lmap pin $far {
            get_pins [string map {[ \\[ ] \\]} [[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]]
        }]
        insert_buffer -buffer_cell $port_buffer -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_split -net_name sram_split_net
        incr split
    }
    puts "SRAM nets split: $split"
}
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# inputs that repair left without a buffer or delay cell of their own get a buffer back
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} continue
        set iterm
    }]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate\w*)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    puts "port buffer: [$port getName]"
    set box [$port getBBox]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# routes of the changed nets
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc_$round.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# checks
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $reports/check_drc.rpt
puts "antenna violations: [check_antennas]"

# timing on extracted wires
extract_scenes $stage_out/eco.spef
puts "after the change:"
report_stage $reports
report_receiver_insertion

write_stage eco
