Receiver floorplan
==================

The receiver's die holds the four tracker partitions as a 2 by 2 block on its west side and the top's own logic in a column east of it. The column carries the six buffer SRAMs above the RF synthesizer's keep-out in the south-east corner. Every size below follows from the tracker's outline, the SRAM's outline, the channel width and the top's measured cell area, and the flow in ``flow/receiver`` computes them the same way, so a new tracker outline or netlist moves the die with it. The figures are those of the tracker's outline of 1,300.80 by 1,111.32 um and of the top's netlist of 25,269 cells.

Die and core
------------

The core's corner sits on a 3.36 um step, which is a whole number of sites (0.48 um) and of Metal1 tracks (0.42 um). The core's height is a whole number of rows (3.78 um) that holds the tracker block, and its width a whole number of sites that holds the block, its halo and the column.

==========================  =================================================  ===================
Quantity                    Derivation                                         Value (um)
==========================  =================================================  ===================
Tracker outline             the partition's abstract                           1,300.80 x 1,111.32
Channel between trackers    the specification's limit for channels             60
Tracker block               2 x 1,300.80 + 60 by 2 x 1,111.32 + 60             2,661.60 x 2,282.64
Core margin                 30 rounded up to the 3.36 step                     30.24
Tracker halo                east edge of the block to the column               30
Column                      from the cell area, below                          1,037.77
Core width                  2,661.60 + 30 + 1,037.77, in 7,770 sites           3,729.60
Core height                 2,282.64 in 604 rows                               2,283.12
Die                         core plus the margin on each side                  3,790.08 x 2,343.60
==========================  =================================================  ===================

The die's aspect ratio is 1.617. The margin holds the pins and their access, and keeps the core's edge rows clear of the die edge.

Column width
~~~~~~~~~~~~

The column's rows must hold the top's cells as they will stand before routing. Synthesis gives their area, repair at placement adds about 7%, scan flops add 14.5 um2 to each of the 9,299 registers, about 22% of the area, and the clock tree and hold buffers add about 5%. The column is sized for 35% of growth at 60% use, which leaves room for routing over the dense read-data and write-data buses of the SRAM strips. The SRAMs and the part of the keep-out inside the core take their own share of the column.

=======================================  ===============
Quantity                                 Value
=======================================  ===============
Cells from synthesis                     604,818 um2
With 35% of growth                       816,504 um2
Rows needed at 60% use                   1,360,840 um2
Six SRAMs                                900,614 um2
Keep-out inside the core                 176,198 um2
Column with halo, over 2,283.12 um       1,067.77 um
Column without the halo                  1,037.77 um
=======================================  ===============

A column narrower than 920 um is never taken, since the SRAMs and the strip beside them need that much. At 920 um, the first placement of this netlist filled the column's rows to 61.5% before scan.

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

The column runs from the block's east edge at x = 2,691.84 um to the core's east edge at 3,759.84 um, the 30 um halo included, and is divided into three parts from south to north.

================  ========================================  ==============  =============================================
Part              Extent (um)                               Size (um)       Holds
================  ========================================  ==============  =============================================
South band        x 2,691.84 to 3,340.08, y 30.24 to 450    648 x 420       input pins, FFT ingest, ``cell_search``
SRAM stack        y 472.50 to 1,922.58                      1,068 x 1,450   six SRAMs, their strips, the chain registers
North band        y 1,922.58 to 2,313.36                    1,068 x 391     ``packet_link``, the link pins, ``sequencer``
================  ========================================  ==============  =============================================

The SRAM stack starts 22.5 um above the keep-out, on the first row edge at least 20 um above it, so that the lowest SRAM's supply and the rows below it stay clear of the keep-out's obstructions. ``cell_search`` is larger than the south band and reaches up the west side of the column.

Buffer SRAMs
------------

The six ``RM_IHPSG13_1P_512x64_c2_bm_bist`` instances, 784.48 by 191.34 um, lie flush with the core's east edge and unrotated, so that their Metal4 supply bars stay upright and the Metal5 stripes of the grid cross them. They form three face-to-face pairs. The lower SRAM of each pair is mirrored (MX), so that its pins, all on one edge, face the upper SRAM's pins across a strip of 24 rows. The strip holds both SRAMs' output registers, whose wires to the pins stay short, and carries their read data west and their write data east. The flow takes the instances in the order of their names, two to a pair from south to north, so that bank 0 fills the lower pair and half of the middle one, and bank 1 the rest.

==================  =========================================  =============
Quantity            Derivation                                 Value (um)
==================  =========================================  =============
SRAM x              core's east edge less 784.48, on a site    2,975.04
Strip               24 rows above the lower SRAM's top         92.16
Gap between pairs   10 rounded up to a row edge                12.78
Pair pitch          2 x 191.34 + 92.16 + 12.78                 487.62
Stack height        3 pairs less one gap                       1,450.08
West strip          2,691.84 to 2,975.04                       283.20
==================  =========================================  =============

Each strip carries 128 bits of read data west to the word selection and 64 or 128 bits of write data east. Over the SRAMs only Metal5 and TopMetal1 are free, so the strips and the west strip carry most of this traffic. A strip of 16 rows gave about 200 horizontal tracks after the router's reserve, against some 280 needed in the middle strip, so the strips were widened to 24 rows. The chain issue and write-back registers sit in the west strip. The middle pair's strip, at y = 1,151 to 1,244 um, opens onto the west strip beside the central channel at y = 1,142 to 1,202 um.

Pins
----

=======================================  ==========  ============================  ========  ========================
Pins                                     Edge        Extent (um)                   Layer     Reason
=======================================  ==========  ============================  ========  ========================
``clk_sys``, ``rst_sys_n``, ``fft_*``,   south       x 2,722 to 3,330              Metal4    the FFT ingest and
``smp_*``                                                                                    ``cell_search`` beside them
``clk_nav``, ``rst_nav_n``, ``link_*``   north       x 2,722 to 3,760              Metal4    ``packet_link``
``scan_*``, ``test_mode``                west        y 1,142 to 1,202              Metal3    the central channel
=======================================  ==========  ============================  ========  ========================

Pins stand at least 2 um apart, and the south edge stops 10 um short of the keep-out. The pin placer orders the pins within each stretch for the shortest wires.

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

Placement
---------

The trackers and SRAMs are fixed before placement. Global placement is timing-driven at a target density of 0.6, repair fixes slew and load, and detailed placement legalizes. The constraints are then read in functional mode, with the scan controls held at 0, and setup is repaired. The shift mode runs at 40 ns and is left to the clock tree stage, where the reset's tree is built.

No region or fence is used. Regions act as fences in the placer, so a region for the FFT ingest in the south band pushed ``cell_search`` out of it, and a fence around the chain issue and write-back registers, with or without the logic ahead of them, crowded the west strip with the word selection's 384 bits of read data. Without regions, the word selection's gates stay near the strips, the chain's write-back registers settle beside ``u_tracker_3``'s ``res_out`` pins, and the issue registers on the west side of the column.

=========================================  ====================
Result of run 009                          Value
=========================================  ====================
Cells in the column                        29,777, 640,100 um2
Rows in the column                         1,318,202 um2
Use of the column                          48.6%
Cells in the channels                      71, 1,553 um2
Cells in the keep-out                      0
Setup, functional mode, slow corner        +0.218 ns, TNS 0
Global route overflow                      63 tracks on 59 edges
Setup at global route, functional mode     -0.521 ns, TNS -3.35 ns
=========================================  ====================

.. figure:: floorplan_receiver_place.png
   :width: 100%

   The placed receiver of run 009: trackers in blue, SRAMs in green, the keep-out in purple.
