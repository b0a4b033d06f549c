Width of the receiver's column
==============================

The first placement of the receiver's synthesized netlist (25,154 cells, 9,276 registers, 603,838 um2 of cells besides the SRAMs) used the column of 920 um that the SRAM's width and its west strip set. The tracker's abstract and slow view came from its own flow, and the die was 3,672.48 by 2,343.60 um.

::

    column: 29843 cells, 645268 um2 in 1049707 um2 of rows, 61.5% used
    [INFO GRT-9010] 797 gcell edges exceed the adjusted capacity by 903 tracks; all have free tracks.

The column was full before scan. The top's scan segments are still to be stitched, and each of its 9,276 registers then grows by 14.5 um2, which is 134,500 um2 or 22% of the cells, before the clock tree and hold buffers. At 920 um the column would have reached some 75% before routing. The floorplan stage now sizes the column from the netlist's cell area, with 35% of growth at 60% use, and never below 920 um. On this netlist that gives 1,037 um and a die of 3,789.12 by 2,343.60 um, an aspect ratio of 1.62.

=====================================  ==============  ==============
Figure                                 920 um          1,037 um
=====================================  ==============  ==============
Die (um)                               3,672 x 2,344   3,789 x 2,344
Rows in the column (um2)               1,049,707       1,316,010
Use of the column, before scan         61.5%           49.0%
Global route overflow (tracks)         903             56
=====================================  ==============  ==============

The second column was placed with SRAM strips of 24 rows and the tracker's global route reserve on Metal2 (run 008), so it mixes the width's effect with theirs. Both runs timed both modes at once, where the reset's path from ``test_mode`` through the reset multiplexer to every register's reset pin is held to 5 ns, and neither figure of setup slack is a functional one.
