Receiver floorplan
==================

The receiver's die holds the four tracker partitions as a 2 by 2 block on its west side and the top's own logic in a column east of it. The column carries the six buffer SRAMs above the RF synthesizer's keep-out in the south-east corner. Every size below follows from the tracker's outline, the SRAM's outline, the channel width, the outline's aspect of 1.6 to 1 and the top's measured cell area, and the flow in ``flow/receiver`` computes them the same way, so a new tracker outline or netlist moves the die with it. The figures are those of run 014: the tracker's outline of 1,289.28 by 1,096.20 um and the top's netlist of 25,246 instances and 606,741 um2 of cells.

Die and core
------------

The core's corner sits on a 3.36 um step, which is a whole number of sites (0.48 um) and of Metal1 tracks (0.42 um). The core's width is a whole number of sites that holds the tracker block, its halo and the column. The die's width adds the margin on both sides, and its height is that width over 1.6, exact on the manufacturing grid, since a width of whole sites divided by 1.6 is a multiple of 0.3 um. The core takes every whole row (3.78 um) that the height leaves above the lower margin with at least the margin above it. The column's rows run the core's whole height, so the width and the height are found together: the column widens a site at a time until its rows, with those of the halo beside the trackers, hold the column's area (section *Column width*), and the core is never lower than the tracker block.

==========================  =================================================  ===================
Quantity                    Derivation                                         Value (um)
==========================  =================================================  ===================
Tracker outline             the partition's abstract                           1,289.28 x 1,096.20
Channel between trackers    the specification's limit for channels             60
Tracker block               2 x 1,289.28 + 60 by 2 x 1,096.20 + 60             2,638.56 x 2,252.40
Core margin                 30 rounded up to the 3.36 step                     30.24
Tracker halo                east edge of the block to the column               30
Column                      from the cell area, below                          1,050.48
Core width                  2,638.56 + 30 + 1,050.48, in 7,748 sites           3,719.04
Die width                   3,719.04 + 2 x 30.24                               3,779.52
Die height                  3,779.52 / 1.6                                     2,362.20
Core height                 608 rows, 2,362.20 - 30.24 - 2,298.24 = 33.72      2,298.24
                            left above
==========================  =================================================  ===================

The die is 3,779.52 by 2,362.20 um (8,927,982 um2), 1.6 to 1 exactly, under the specification's goal of 9,016,700 um2. The margin holds the pins and their access, and keeps the core's edge rows clear of the die edge. The core is 46 um taller than the tracker block, and the rows above the block form a strip boxed in by the trackers' obstructions below it. Logic placed there can route only along the strip, and a first placement that spread the link's FIFO into it overflowed by 2,686 tracks, so a placement blockage keeps the strip free west of the column.

Column width
~~~~~~~~~~~~

The column's rows must hold the top's cells as they stand after routing. Synthesis gives their area, and repair, scan flops, the clock tree and hold buffers add to it: the routed top of run 013 held 843,992 um2 of cells, 1.39 times the synthesized area, so the column is sized for 39% of growth at 60% use, which leaves room for routing over the dense read-data and write-data buses of the SRAM strips. The SRAMs and the part of the keep-out inside the core take their own share of the column.

=======================================  ===============
Quantity                                 Value
=======================================  ===============
Cells from synthesis                     606,741 um2
With 39% of growth                       843,370 um2
Rows needed at 60% use                   1,405,617 um2
Six SRAMs                                900,614 um2
Keep-out inside the core                 176,400 um2
Column area                              2,482,631 um2
Column with halo, over 2,298.24 um       1,080.23 um
Column without the halo, whole sites     1,050.48 um
=======================================  ===============

A column narrower than 920 um is never taken, since the SRAMs and the strip beside them need that much. At 920 um, the first placement of this netlist filled the column's rows to 61.5% before scan. The column of run 013 was sized over the tracker block's height alone, which gave a die of 3,792.00 by 2,370.00 um.

Tracker block
-------------

The trackers lie flush with the core's south-west corner. The lower row is unrotated and the upper row is turned by 180 degrees, so that every tracker's pins face the central horizontal channel. ``res_in`` lies near a tracker's north-east corner and ``res_out`` near its north-west corner, so the chain's hops each cross one channel.

================  ===========  ==========================  ==================================
Instance          Orientation  Lower-left corner (um)      Pins
================  ===========  ==========================  ==================================
``u_tracker_1``   R0           30.24, 30.24                north edge, at the central channel
``u_tracker_0``   R0           1,391.04, 30.24             north edge, at the central channel
``u_tracker_2``   R180         30.24, 1,201.56             south edge, at the central channel
``u_tracker_3``   R180         1,391.04, 1,201.56          south edge, at the central channel
================  ===========  ==========================  ==================================

.. list-table::
   :header-rows: 1

   * - Hop
     - Pins
     - Crosses
   * - top to 0
     - column's west side to ``u_tracker_0`` north-east
     - the tracker halo
   * - 0 to 1
     - ``u_tracker_0`` north-west to ``u_tracker_1`` north-east
     - the vertical channel
   * - 1 to 2
     - ``u_tracker_1`` north-west to ``u_tracker_2`` south-west
     - the central channel
   * - 2 to 3
     - ``u_tracker_2`` south-east to ``u_tracker_3`` south-west
     - the vertical channel
   * - 3 to top
     - ``u_tracker_3`` south-east to the column's west side
     - the tracker halo

The channels keep their rows, since the clock trunk, the scan and reset buffers and the chain's hop wires run there. Soft placement blockages over both channels keep global placement from filling them with the top's logic, while the buffers that repair adds on long nets can still be legalized there.

Keep-out
--------

The south-east corner of the die, 450 by 450 um, belongs to the RF synthesizer's PLL. It holds no cells and no wires. A hard placement blockage covers it, every routing layer from Metal1 to TopMetal2 has an obstruction over it, and the rows that reach into it end at its west edge, so that no Metal1 rail enters it either. The power grid generator cuts its straps at the obstructions, so no strap crosses the keep-out. The floorplan stage stops if a macro overlaps it, and placement stops if a cell does.

Column
------

The column runs from the block's east edge at x = 2,668.80 um to the core's east edge at 3,749.28 um, the 30 um halo included, and is divided into three parts from south to north.

================  ========================================  ==============  =============================================
Part              Extent (um)                               Size (um)       Holds
================  ========================================  ==============  =============================================
South band        x 2,668.80 to 3,329.52, y 30.24 to 450    661 x 420       input pins, FFT ingest, ``cell_search``
SRAM stack        y 472.50 to 2,013.30                      1,080 x 1,541   six SRAMs, their strips, the chain registers
North band        y 2,013.30 to 2,328.48                    1,080 x 315     ``packet_link``, the link pins, ``sequencer``
================  ========================================  ==============  =============================================

The SRAM stack starts 22.5 um above the keep-out, on the first row edge at least 20 um above it, so that the lowest SRAM's supply and the rows below it stay clear of the keep-out's obstructions. ``cell_search`` is larger than the south band and reaches up the west side of the column.

Buffer SRAMs
------------

The six ``RM_IHPSG13_1P_512x64_c2_bm_bist`` instances, 784.48 by 191.34 um, lie flush with the core's east edge and unrotated, so that their Metal4 supply bars stay upright and the Metal5 stripes of the grid cross them. They form three face-to-face pairs. The lower SRAM of each pair is mirrored (MX), so that its pins, all on one edge, face the upper SRAM's pins across a strip of 32 rows. The strip holds both SRAMs' output registers, whose wires to the pins stay short, and carries their read data west and their write data east. The flow takes the instances in the order of their names, two to a pair from south to north, so that bank 0 fills the lower pair and half of the middle one, and bank 1 the rest.

==================  =========================================  =============
Quantity            Derivation                                 Value (um)
==================  =========================================  =============
SRAM x              core's east edge less 784.48, on a site    2,964.48
Strip               32 rows above the lower SRAM's top         122.40
Gap between pairs   10 rounded up to a row edge                12.78
Pair pitch          2 x 191.34 + 122.40 + 12.78                517.86
Stack height        3 pairs less one gap                       1,540.80
West strip          2,668.80 to 2,964.48                       295.68
==================  =========================================  =============

Each strip carries 128 bits of read data west to the word selection and 64 or 128 bits of write data east. Over the SRAMs only Metal5 and TopMetal1 are free, so the strips and the west strip carry most of this traffic. A strip of 16 rows gave about 200 horizontal tracks after the router's reserve, against some 280 needed in the middle strip, so the strips were widened to 24 rows. The strips end at the core's east edge and open only to the west, so every net of a pair passes the strip's west mouth: at 24 rows (90 um) the top strip's mouth was still 116 tracks over at global route, and at 32 rows (120 um) 14 edges remain one track over, all of them beside or over the SRAMs (run 014). The chain issue and write-back registers sit in the west strip. The middle pair's strip, at y = 1,182 to 1,304 um, opens onto the west strip beside the central channel at y = 1,126 to 1,186 um.

Pins
----

=======================================  ==========  ============================  ========  ========================
Pins                                     Edge        Extent (um)                   Layer     Reason
=======================================  ==========  ============================  ========  ========================
``clk_sys``                              south       x 3,329.76                    Metal4    the clock trunk's start
``rst_sys_n``, ``fft_*``, ``smp_*``      south       x 2,722 to 3,326              Metal4    the FFT ingest and
                                                                                             ``cell_search`` beside them
``clk_nav``, ``rst_nav_n``, ``link_*``   north       x 2,722 to 3,762              Metal4    ``packet_link``
``scan_*``, ``test_mode``                west        y 1,142 to 1,202              Metal3    the central channel
=======================================  ==========  ============================  ========  ========================

Pins stand at least 2 um apart. ``clk_sys`` is fixed 12 um short of the keep-out, and the other south pins stop 4 um short of it. The pin placer orders the pins within each stretch for the shortest wires.

Power grid
----------

The top routes signals up to TopMetal1 and uses TopMetal2 for straps only. The TopMetal2 straps are the grid's pins, where the surrounding chip joins it.

============================  ==========  ==========  ===============  ===========================================
Stripe                        Layer       Width (um)  Pitch per net    Note
============================  ==========  ==========  ===============  ===========================================
Rails                         Metal1      0.44        3.78 (rows)      follow the rows, cut at macros and the keep-out
Core stripes                  TopMetal1   4           75.6             VDD and VSS 20 um apart, not over trackers
Straps                        TopMetal2   8           100              VDD and VSS 20 um apart, over the whole die
SRAM stripes                  Metal5      2           20               over each SRAM, crossing its Metal4 bars
============================  ==========  ==========  ===============  ===========================================

One pair of TopMetal1 stripes runs down the middle of the vertical channel and one pair of TopMetal2 straps along the middle of the central channel. The rails in the channels have no other way up, since the trackers' own TopMetal1 shapes stop the core stripes at their edges. The trackers' supply pins on TopMetal1 are joined to the TopMetal2 straps by vias alone, and the SRAMs' Metal5 stripes are joined to the core's TopMetal1 stripes above them. The power grid check finds every shape of both nets connected.

The rows above the trackers, from 2,282.64 to 2,328.48 um, lie past the last whole pair of TopMetal2 straps. Left alone, the grid generator feeds them by a pair of straps of its own, 8 um wide and only 4 um apart, which breaks the kit's rule TM2.bR (5 um beside a line over 5 um wide that runs beside it for more than 50 um). The finish stage of the receiver of release 2 therefore swaps that pair, its vias and its pin shapes for a pair at the grid's width and spacing over the whole width of the core, with a via to each TopMetal1 stripe of its net that crosses it (``flow/receiver/straps.tcl``). The TopMetal1 stubs above the trackers reach from 2,286.27 to 2,325.33 um for ``VDD`` and from 2,290.05 um to beyond the core for ``VSS``, so ``VDD`` takes the lower strap, from 2,289.38 um, and ``VSS`` the upper, from 2,317.38 um, and each crosses every stub of its net. The swap comes after routing because no signal runs on TopMetal2, and because a grid that differs at the grid stage gives another placement and another clock tree. Placed there, the pair moved the top's flops to 2.740 to 3.077 ns from the clock pin and clocked an SRAM 8 ps after a register that feeds it, against the budget of release 2.3 (*Clocking*, section *Release 2.3*). The receivers of releases 1.0 to 1.2 keep the generator's pair.

The drop at the top is bounded by the path from the TopMetal2 straps down to the rails. The estimate below assumes a cell power of 1 W per mm2 of core at 1.2 V, well above the column's average.

=============================================  =================================================  =========
Segment                                        Estimate                                           Drop (mV)
=============================================  =================================================  =========
Rail between two stripes                       0.307 ohm/um, 3.2 uA/um, 37.8 um to a stripe       0.7
TopMetal1 stripe between two straps            0.005 ohm/um, 63 uA/um, 50 um to a strap           0.4
Via stack from Metal1 to TopMetal1             9 ohm, 0.24 mA for 286 um2 of cells                2.2
Sum                                            0.3% of 1.2 V, against the specification's 1.5%    3.3
=============================================  =================================================  =========

The via stack has four arrays of ten cuts at 20 ohm each and one of four TopVia1 cuts at 4 ohm. The trackers' supply pins meet a TopMetal2 strap pair every 100 um, so their connection adds little at the top. A vectorless analysis of the placement before the clock tree, at an activity of 0.1 on every net and fed at the straps, drew 57 mW and dropped 0.01% on average. Only pins beside clock gates, each of which drives its whole gated clock net until the tree is built, exceed the estimate above, the worst by 3.1%. The sign-off's analysis of the routed design with the workload's activity decides.

Scan
----

The floorplan stage swaps every register but the synchronizers' stages for its scan flop, before the power grid. The top has eight chains. Chain k starts at ``scan_in[k]``, runs through chain j of ``u_tracker_i`` (k = 2i + j) between the tracker's own ``scan_in`` and ``scan_out`` pins, and continues through a segment of the top's flops to ``scan_out[k]``. A first global placement gives the flops their places; the segments then share the top's flops out in bands from south to north, 1,152 to each chain with chain 7's ``clk_nav`` flops counted, and each band is stitched in 12 stripes, west to east in one and back in the next. A second, incremental placement follows the new scan nets.

A lockup latch, ``sg13g2_dllrq_1`` with its reset tied high, stands wherever a chain changes clock branch or domain. It is transparent while its clock is low, so it holds the launching side's bit over the capturing side's edge without adding a shift cycle.

============================================  ==========================  ===========
Where                                         Latch                       Clock
============================================  ==========================  ===========
Tracker's chain end to the top's segment      ``scan_lockup_k``, eight    ``clk_sys``
``clk_sys`` flops to the ``clk_nav`` flops    ``scan_lockup_7_nav``       ``clk_sys``
``clk_nav`` flops back to ``clk_sys``         ``scan_lockup_7_sys``       ``clk_nav``
============================================  ==========================  ===========

The 427 ``clk_nav`` scan flops of ``packet_link`` sit in the middle of chain 7, in the north band, so that every chain ends on a ``clk_sys`` flop: a chain that ended on a ``clk_nav`` flop took that clock's data to ``scan_out``, which the constraints time on ``clk_sys``, and the sign-off counted it as a crossing. ``make scan-shift-receiver`` shifts a random stream through all eight chains of the final netlist, with the tracker's final netlist in its four instances, and finds each chain's length equal to the tracker's chain and the top's segment together, 2,442 flops in the even chains and 2,441 in the odd ones in run 014.

Reset tree
----------

The released system reset leaves ``u_reset_sync`` through its test bypass and reaches 2,673 reset pins of the top and the four trackers' ``rst_sys_n``. Its bounds are 5 ns from ``rst_sys_n`` in shift, where the bypass passes the pin straight on, and 3 ns from the synchronizer to the tracker pins, of which the tracker's view takes 1.634 ns (*Constraints*, section *Reset release at the tracker pins*). Repair built this net as chains: 30 buffers deep, 8.1 ns in shift and 0.13 ns short at the tracker pins. The placement stage therefore replaces the buffers behind the bypass with a tree of its own before repair: the pins are halved along the longer side into eight groups, each group again until eight pins remain, and a buffer stands at the middle of each group. The trackers take a branch of their own, and the synchronizer and its bypass move to the root, in the central channel. The deepest reset pin is then 3.5 ns from ``rst_sys_n`` at placement, 1.3 ns inside the bound.

Placement
---------

The trackers and SRAMs are fixed before placement. Global placement is timing-driven at a target density of 0.6, every switching port gets a buffer, repair fixes slew and load, and detailed placement legalizes. Each stage from placement on times both modes, ``func`` and ``shift``, each with its own constraints, as scenes of one session, and repairs setup in both.

One kind of region is used. Each SRAM's 64 read-data registers are held in a band of four rows along its pins, since the SRAM's access takes 6.8 ns of the cycle at the slow corner: left free, the registers of a bank gathered in one strip, and the read data of the bank's SRAM in the next strip crossed the pair, 500 to 620 um, which was the top's worst setup path in run 013 (+0.08 ns). Regions act as fences in the placer, so the bands are kept narrow and the middle of each strip is left to the other cells. No other region is used: a region for the FFT ingest in the south band pushed ``cell_search`` out of it, and a fence around the chain issue and write-back registers, with or without the logic ahead of them, crowded the west strip with the word selection's 384 bits of read data. Without them, the word selection's gates stay near the strips, the chain's write-back registers settle beside ``u_tracker_3``'s ``res_out`` pins, and the issue registers on the west side of the column.

.. figure:: floorplan_receiver_place.png
   :width: 100%

   The placed receiver of run 014: trackers in blue, SRAMs in green, the keep-out in purple, placement blockages hatched.

Clock trees
-----------

``clk_sys`` enters on the south edge 12 um west of the keep-out. The tree builder balances the top's flops, SRAMs and lockup latches against the insertion that the tracker's views carry at their clock pins (1.25 to 1.50 ns to the tracker's flops at the slow corner), with clusters of eight sinks and a skew bound of 0.25 ns. Its trunk runs north-west through the column's south band and the west strip to the central channel and west along it, and one buffer at each pair of trackers drives both their clock pins. ``clk_nav`` gets a tree of its own in the north band, of 454 flops, latches and clock gates.

The figures of run 014 on the extracted wires of the final layout, from the ``clk_sys`` pin without derates:

=================================  ================  ================
Sinks                              Slow (ns)         Fast (ns)
=================================  ================  ================
``u_tracker_0`` and ``_3`` pins    1.223 to 1.225    0.486 to 0.487
``u_tracker_1`` and ``_2`` pins    1.216 to 1.217    0.491 to 0.492
Top flops                          2.486 to 2.721    1.014 to 1.126
Top SRAM clock pins                2.388 to 2.453    0.969 to 0.996
=================================  ================  ================

The budget of *Clocking*, section *Budget*, is issued from these trees, and every window, the insertion and the spread over the domain hold at both corners (*Clocking*, section *Clock note*).

Routing
-------

Signals route on Metal2 to TopMetal1; TopMetal2 carries the supply straps alone. A diode stands beside each tracker input and beside each of the top's gates that a tracker drives, 281 in all, since the tracker's abstract has no antenna figures. The global router holds back 40% of Metal2, 45% of Metal3, 15% of Metal4, 10% of Metal5 and 5% of TopMetal1 for the detailed router. Repair on the global routes aims at 0.3 ns of setup margin and 0.1 ns of hold margin. Repair keeps 10% of each slew limit in hand, since the sign-off's extraction gave two SRAM data inputs 3% more slew than the flow's, over the fast view's 0.38 ns. The detailed route, three rounds of antenna repair at most, fill cells alone (decap cells break the kit's rule M1.b) and a last repair on the extracted wires make the final layout. The last repair also gives a buffer back to each input that earlier repairs left driving logic directly, and the router then re-routes what it changed.

The SRAM views give the read data's capacitance limit as 6.4e-14 in pF, which no load meets; the kit's own views give 0.064, so every stage reads a copy of the views with that value mended.

=========================================  ====================
Result of run 014                          Value
=========================================  ====================
Cells in the column                        31,550, 793,535 um2
Use of the column at placement             59.0%
Cells in the channels                      117, 1,546 um2
Cells in the keep-out                      0
Setup at placement, func and shift, slow   -0.034 ns, +0.298 ns
Global route overflow, after repair        14 tracks on 14 edges
Detailed route violations                  0
Setup, func, slow and fast (sign-off)      +0.038 ns, +1.770 ns
Hold, func, slow and fast (sign-off)       +0.293 ns, +0.086 ns
Setup, shift, slow and fast (sign-off)     +1.005 ns, +3.278 ns
Hold buffers                               785, 1.12% of the cell area
Standard-cell area                         850,816 um2
=========================================  ====================

The overflow lies beside and over the SRAMs, one track on each edge, where only TopMetal1 runs upright, all within the layers' full capacity. In run 013, with strips of 90 um, it was 120 tracks, at the SRAMs' pin edges on TopMetal1 and at the strips' west ends on Metal3. The detailed router closes it without a violation.

.. figure:: floorplan_receiver_final.png
   :width: 100%

   The routed receiver of run 014: trackers in blue, SRAMs in green, the keep-out in purple, the strip above the trackers hatched.
