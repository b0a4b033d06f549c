# repair on the extracted wires
# at the fast corner the sign-off read up to 0.403 ns at the far SRAM data pins of a bank's shared
# nets, which run 520 um up a stack of three SRAMs, against the SRAMs' limit of 0.38 ns there; the
# top of release 2 gives the farther SRAMs of any net that spans 300 um of them a buffer of their own
set sram_split_span 300

# power grid
# the finish stage gives the rows above the trackers a pair of TopMetal2 straps at the grid's own
# spacing in place of the generator's pair (straps.tcl)
set top2_pair_above_trackers 1
