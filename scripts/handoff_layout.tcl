source scripts/handoff_report.tcl
read_db [input HANDOFF_DATABASE]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    $layer getName
}]

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc microns {box} {
    lmap value $box { format %.3f [expr {double($value) / $::dbu}] }
}

# keep-out: a hard placement blockage with an obstruction of the same box on every routing layer
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend obstructed [box_of $box] [[$box getTechLayer] getName]
}
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [box_of [$blockage getBBox]]
    if {![dict exists $obstructed $box]} continue
    set layers [dict get $obstructed $box]
    if {[llength [lmap layer $routing_layers { if {$layer in $layers} continue; set layer }]] == 0} {
        lappend keepouts $box
    }
}
if {[llength $keepouts] != 1} { fail "the database holds [llength $keepouts] keep-outs blocked on every routing layer, not one" }
set keepout [lindex $keepouts 0]
lassign [microns $keepout] left bottom right top
say [format "note  keep-out from the routed database: %s to %s um by %s to %s um, %.1f by %.1f um, on %d routing layers" \
    $left $right $bottom $top [expr {$right - $left}] [expr {$top - $bottom}] [llength $routing_layers]]

set out [open [setting HANDOFF_KEEPOUT] w]
puts $out "die [microns [box_of $die]]"
puts $out "keepout [microns $keepout]"
close $out

# abstract of the whole die, whose obstructions the hand-off then opens over the keep-out
write_abstract_lef -bloat_occupied_layers [setting HANDOFF_ABSTRACT]

# signal pins, each at the centre of its shape
set out [open [setting HANDOFF_PINS] w]
puts $out "port,direction,layer,x_um,y_um"
set count 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] { lappend shapes $box }
    }
    if {[llength $shapes] != 1} { fail "port [$port getName] has [llength $shapes] pin shapes, not one" }
    set box [lindex $shapes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [format "%s,%s,%s,%.3f,%.3f" [$port getName] [string tolower [$port getIoType]] [[$box getTechLayer] getName] $x $y]
    incr count
}
close $out
say "note  $count signal pins read from the routed database"
