Receiver floorplan
==================

The receiver's die holds the four tracker partitions as a 2 by 2 block on its west side and the top's own logic in a column east of it. The column carries the six buffer SRAMs above the RF synthesizer's keep-out in the south-east corner. Every size below follows from the tracker's outline, the SRAM's outline and the channel width, and the flow in ``flow/receiver`` computes them the same way from the LEF sizes, so a new tracker outline moves the die with it. The figures here are for the tracker's placed outline of 1,300.80 by 1,111.32 um.

Die and core
------------

The core's corner sits on a 3.36 um step, which is a whole number of sites (0.48 um) and of Metal1 tracks (0.42 um). The core's height is a whole number of rows (3.78 um) that holds the tracker block, and its width a whole number of sites that holds the block, its halo and the column.

==========================  ===========================================  =============
Quantity                    Derivation                                   Value (um)
==========================  ===========================================  =============
Tracker outline             partition abstract                           1,300.80 x 1,111.32
Channel between trackers    the specification's limit for channels       60
Tracker block               2 x 1,300.80 + 60 by 2 x 1,111.32 + 60       2,661.60 x 2,282.64
Core margin                 30 rounded up to the 3.36 step                30.24
Tracker halo                east edge of the block to the column         30
Column                      the top's logic and SRAMs                    920
Core width                  2,661.60 + 30 + 920, in 7,525 sites          3,612.00
Core height                 2,282.64 in 604 rows                         2,283.12
Die                         core plus the margin on each side            3,672.48 x 2,343.60
==========================  ===========================================  =============

The die's aspect ratio is 1.567. A ratio of 1.6 held for trackers of 1,200 by 1,025 um. The column's width is set by the SRAMs and the strip beside them, not by the ratio, so the larger trackers lower it. The margin holds the pins and their access, and keeps the core's edge rows clear of the die edge.

Tracker block
-------------

The trackers lie flush with the core's south-west corner. The lower row is unrotated and the upper row is turned by 180 degrees, so that every tracker's pins face the central horizontal channel. ``res_in`` lies near a tracker's north-east corner and ``res_out`` near its north-west corner, so the chain's hops each cross one channel.

================  ===========  ===============================  =================================
Instance          Orientation  Lower-left corner (um)           Pins
================  ===========  ===============================  =================================
``u_tracker_1``   R0           30.24, 30.24                     north edge, at the central channel
``u_tracker_0``   R0           1,391.04, 30.24                  north edge, at the central channel
``u_tracker_2``   R180         30.24, 1,201.56                  south edge, at the central channel
``u_tracker_3``   R180         1,391.04, 1,201.56               south edge, at the central channel
================  ===========  ===============================  =================================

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

The south-east corner of the die, 450 by 450 um, belongs to the RF synthesizer's PLL. It holds no cells and no wires: a hard placement blockage covers it, every routing layer from Metal1 to TopMetal2 has an obstruction over it, and the rows that reach into it end at its west edge, so that no Metal1 rail enters it either. The power grid generator cuts its straps at the obstructions, so no strap crosses the keep-out.

Column
------

The column runs from the block's east edge at x = 2,691.84 um to the core's east edge at 3,642.24 um, the 30 um halo included, and is divided into three parts from south to north.

================  =====================================  ======================  =============================================
Part              Extent (um)                            Size (um)               Holds
================  =====================================  ======================  =============================================
South band        x 2,691.84 to 3,222.48, y 30 to 450    531 x 420               input pins, FFT ingest, ``cell_search``
SRAM stack        y 472.50 to 1,831.86                   950 x 1,359             six SRAMs, their strips, the chain registers
North band        y 1,831.86 to 2,313.36                 950 x 482               ``packet_link`` and the link pins
================  =====================================  ======================  =============================================

The SRAM stack starts 22.5 um above the keep-out, on the first row edge at least 20 um above it, so that the lowest SRAM's supply and the rows below it stay clear of the keep-out's obstructions.

Buffer SRAMs
------------

The six ``RM_IHPSG13_1P_512x64_c2_bm_bist`` instances, 784.48 by 191.34 um, lie flush with the core's east edge and unrotated, so that their Metal4 supply bars stay upright and the Metal5 stripes of the grid cross them. They form three face-to-face pairs. The lower SRAM of each pair is mirrored (MX), so that its pins, all on one edge, face the upper SRAM's pins across a strip of 16 rows. The strip holds both SRAMs' output registers, whose wires to the pins stay short, and their pin access. The flow takes the instances in the order of their names, two to a pair, from south to north.

==================  ========================================  =============
Quantity            Derivation                                Value (um)
==================  ========================================  =============
SRAM x              core's east edge less 784.48, on a site   2,857.44
Strip               16 rows above the lower SRAM's top        61.92
Gap between pairs   10 rounded up to a row edge               12.78
Pair pitch          2 x 191.34 + 61.92 + 12.78                457.38
Stack height        3 pairs less one gap                      1,359.36
West strip          2,691.84 to 2,857.44                      165.60
==================  ========================================  =============

The chain issue and write-back registers sit in the west strip at the central channel. The middle pair's strip, at y = 1,121 to 1,183 um, opens onto the west strip beside the channel at y = 1,142 to 1,202 um.

Pins
----

=======================================  ==========  ============================  ========  ========================
Pins                                     Edge        Extent (um)                   Layer     Reason
=======================================  ==========  ============================  ========  ========================
``clk_sys``, ``rst_sys_n``, ``fft_*``,   south       x 2,722 to 3,212              Metal4    the FFT ingest and
``smp_*``                                                                                    ``cell_search`` beside them
``clk_nav``, ``rst_nav_n``, ``link_*``   north       x 2,722 to 3,642              Metal4    ``packet_link``
``scan_*``, ``test_mode``                west        y 1,142 to 1,202              Metal3    the central channel
=======================================  ==========  ============================  ========  ========================

Pins stand at least 2 um apart, and the south edge stops 10 um short of the keep-out. The pin placer orders the pins within each stretch for the shortest wires.

Power grid
----------

The top routes signals up to TopMetal1 and uses TopMetal2 for straps only. The TopMetal2 straps are the grid's pins, where the surrounding chip joins it.

============================  ==========  =======  ===============  ===========================================
Stripe                        Layer       Width    Pitch per net    Note
============================  ==========  =======  ===============  ===========================================
Rails                         Metal1      0.44     3.78 (rows)      follow the rows, cut at macros and the keep-out
Core stripes                  TopMetal1   4        75.6             VDD and VSS 20 um apart, not over trackers
Straps                        TopMetal2   8        100              VDD and VSS 20 um apart, over the whole die
SRAM stripes                  Metal5      2        20               over each SRAM, crossing its Metal4 bars
============================  ==========  =======  ===============  ===========================================

One pair of TopMetal1 stripes runs down the middle of the vertical channel and one pair of TopMetal2 straps along the middle of the central channel. The rails in the channels have no other way up, since the trackers' own TopMetal1 shapes stop the core stripes at their edges. The trackers' supply pins on TopMetal1 are joined to the TopMetal2 straps by vias alone, and the SRAMs' Metal5 stripes are joined to the core's TopMetal1 stripes above them.

The drop at the top is bounded by the path from the TopMetal2 straps down to the rails. The estimate below assumes a cell power of 1 W per mm2 of core at 1.2 V, well above the column's average.

=============================================  =================================================  =========
Segment                                        Estimate                                           Drop (mV)
=============================================  =================================================  =========
Rail between two stripes                       0.307 ohm/um, 3.2 uA/um, 37.8 um to a stripe       0.7
TopMetal1 stripe between two straps            0.005 ohm/um, 63 uA/um, 50 um to a strap           0.4
Via stack from Metal1 to TopMetal1             9 ohm, 0.24 mA for 286 um2 of cells                2.2
Sum                                            0.3% of 1.2 V, against the specification's 1.5%    3.3
=============================================  =================================================  =========

The via stack has four arrays of ten cuts at 20 ohm each and one of four TopVia1 cuts at 4 ohm. The trackers' supply pins meet a TopMetal2 strap pair every 100 um, so their connection adds little at the top.

Placement
---------

The trackers and SRAMs are fixed before placement. Global placement is timing-driven at a target density of 0.6. The column's logic follows its pins without regions: ``cell_search`` and the FFT ingest are drawn to the south pins, ``packet_link`` to the north pins, the output registers to the SRAM pins, and the chain registers to the trackers' ``res_in`` and ``res_out`` pins at the central channel. Regions would only be added where a run shows a unit pulled away from its band.
