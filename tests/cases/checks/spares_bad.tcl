# spare groups on the placed tracker, where it has none yet, then three faults: an input off its
# tie, an output on a net, and a group without its multiplexer
if {[$block findInst spare_0_inv] eq "NULL"} { add_spare_groups $block 400.0 }
foreach inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 } }
[[$block findInst spare_0_inv] findITerm A] disconnect
set tie_net [[[$block findInst spare_1_low0] findITerm L_LO] getNet]
[[$block findInst spare_1_buf] findITerm X] connect $tie_net
odb::dbInst_destroy [$block findInst spare_2_mux]
