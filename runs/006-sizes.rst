006: cell counts at the first full synthesis
===========================================

Both levels were synthesized at full size with ``TRACKED_CELLS`` = 2 by ``make synth-tracker`` and ``make synth-receiver`` (tracker RTL at 929b67c, receiver RTL at af4186c). The trackers are black boxes in the receiver's netlist.

=========  ===========  =======  =========  ==============  ============================
Level      Cells, plan  Cells    Registers  Area (um2)      Estimated slack at 8.138 ns
=========  ===========  =======  =========  ==============  ============================
tracker    16,000       25,840   2,579      648,142         +0.09 ns
receiver   14,000       25,269   9,299      1,505,287       +0.02 ns
=========  ===========  =======  =========  ==============  ============================

The areas include the SRAMs, two in the tracker (300,205 um2) and six in the receiver (900,614 um2). Both counts lie under the specification's ceilings of 32,000 and 28,000 cells. The planned sizes are corrected in *Receiver specification*, section *Size*, with the reasons. The tracker's largest units are the correlator (8,352 cells) and the loop filter (8,361, of which about 3,950 in its two dividers), and the top's are the cell search (8,843 with 4,788 registers) and the sequencer (6,822).
