# a floorplan that breaks the rules: one memory turned and moved into the north band,
# res_in_valid on the south edge, a scan link cut, and a supply strap on TopMetal2
set block [ord::get_db_block]
set die [$block getDieArea]

set memory [lindex [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }] end]
$memory setPlacementStatus PLACED
$memory setOrient R90
$memory setLocation [expr {[$die xMin] + 20000}] [expr {[$die yMax] - 900000}]

set pin [lindex [[$block findBTerm res_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 600000 [$die yMin] [expr {600000 + $width}] [expr {[$die yMin] + $height}]

foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer TopMetal2] 0 500000 [$die xMax] 508000 STRIPE
