Scan, clock trees, routes and whole sign-off of the receiver
============================================================

The receiver was taken from its synthesized netlist (25,246 instances, 606,741 um2 of cells) through scan, the clock trees, routing and its assembled GDS with the flow of a5bbd6e, against the tracker's final views as they stood after its run 011, with scan chains of 1,290 and 1,289 flops. Every stage from placement on times ``func`` and ``shift`` as scenes of one session, each with its own constraints, at the slow and the fast corner; the flow of run 009 had timed both modes at once, where the reset bypass of ``test_mode`` made a path that no layout meets.

The outline is now 1.6 to 1: the width holds the core in whole sites and the height is the width over 1.6, 3,792.00 by 2,370.00 um. The 27 um of rows that the taller core leaves above the tracker block drew the link's FIFO, and the global route overflowed by 2,686 tracks along that strip; a placement blockage keeps it empty.

::

    die 3792.00 x 2370.00 um, aspect 1.6000, core 3731.52 x 2309.58 um in 611 rows
    scan segments: 1152 1152 1152 1152 1152 1152 1152 1152, with 427 clk_nav flops in the last
    reset tree: 4 trackers, 2673 loads, 0 inverted loads, 587 cells in place of 540

Repair had built the released reset as chains 30 buffers deep: 8.1 ns from ``rst_sys_n`` in shift against a bound of 5 ns, and 0.13 ns short at the trackers' ``rst_sys_n``. A tree of clusters by location now replaces it at placement, 3.5 ns deep in shift. The tree builder balanced the top's sinks against the trackers' view insertion and ran its trunk from the south pin through the column into the central channel; the tracker pins lie within 43 ps of each other. The global route keeps 120 tracks over the adjusted capacity on 106 gcell edges, at the SRAMs' pin edges on TopMetal1 and the strips' west ends on Metal3, all with free tracks; the detailed route took 11 s and closed with no violation. The last repair on the extracted wires mended one setup miss and the fast corner's narrow hold:

==================================  ===========  ===========  ===========  ===========
Stage (func, ns)                    Setup slow   Hold slow    Setup fast   Hold fast
==================================  ===========  ===========  ===========  ===========
Placement                           -0.013
Clock tree, after repair            +0.051       +0.168       +1.738       +0.100
Global route, before repair         -0.107       +0.099       +1.869       +0.020
Global route, after repair          +0.029       +0.218       +1.914       +0.101
Detailed route, extracted           -0.128       +0.105       +1.956       +0.008
After the last repair, extracted    +0.100       +0.304       +1.956       +0.099
==================================  ===========  ===========  ===========  ===========

Shift keeps +0.608 ns and +3.187 ns of setup. 869 hold buffers take 1.23% of 843,992 um2 of standard cells. ``make scan-shift-receiver`` shifts all eight chains of the final netlist, with the tracker's final netlist in its instances, through 2,442 and 2,441 flops.

A first whole sign-off, of a layout from the flow of 8601516, and the sign-off's slack and electrical checks between layouts failed on points that the flow has since mended: 479 markers of ``NW.b1`` where rows came within 1 um of an SRAM, whose N-well reaches its edge (rows now keep 3 um), a net that repair had named ``scan_out[0]`` and that the sign-off's netlist joined to the port, a chain that ended on a ``clk_nav`` flop and so crossed into ``scan_out``, 53 inputs without a buffer, and 1,815 crossings of the link without a ``[[crossing]]`` entry.

Flat checks on the final netlists and extracted parasitics of both levels (the tracker's from its own flow):

=====================================  ===========  ===========
Flat check                             Slow         Fast
=====================================  ===========  ===========
Insertion, with derates                2.522 ns     1.010 ns
Spread over clk_sys, with derates      0.593 ns     0.249 ns
Setup, func                            +0.100 ns    +2.745 ns
Hold, func                             +0.207 ns    +0.083 ns
Worst hop hold, u_tracker_3 to top     +0.620 ns    +0.183 ns
=====================================  ===========  ===========

Channels are 60.00 um, and the hold-buffer share 1.23% at the top and 0.65% in the tracker.

Not met or not checked:

- The budget windows of *Clocking*, section *Budget*, are not met: the tracker pins arrive at 1.0 ns rather than 1.55 to 1.65 ns, and every later window about 0.6 ns early with them. The limits hold.
- The lockup latches fail the sign-off's ``structure`` check until they stand under ``[[allow]]``, which this flow does not write; so do 16 unread ``smp_data`` inputs of the RTL.
- The global route was not brought to zero overflow.
