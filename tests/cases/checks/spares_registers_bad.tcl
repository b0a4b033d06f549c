# release 2.0 spares with two faults: a gate enabled by a constant, and a flop clocked from the tree
foreach inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 } }
set gate_enable [[$block findInst spare_0_gate] findITerm GATE]
$gate_enable disconnect
$gate_enable connect [[[$block findInst spare_0_low0] findITerm L_LO] getNet]
set flop_clock [[$block findInst spare_1_flop] findITerm CLK]
set tree [[[$block findInst spare_1_gate] findITerm CLK] getNet]
$flop_clock disconnect
$flop_clock connect $tree
