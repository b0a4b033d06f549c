Placement of the receiver
=========================

The receiver was floorplanned and placed from commit af4186c: 25,269 cells and 9,299 registers from synthesis, the four trackers from the partition's abstract and slow view, and the six SRAMs. The die is 3,790.08 by 2,343.60 um and the core 3,729.60 by 2,283.12 um, with a column of 1,037.77 um.

::

    macros: 10 inside the core, apart from each other and from the keep-out
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    column: 29777 cells, 640100 um2 in 1318202 um2 of rows, 48.6% used
    keep-out: 0 cells
    [INFO GRT-9010] 59 gcell edges exceed the adjusted capacity by 63 tracks; all have free tracks.

Setup at the slow corner, with ideal clocks:

=====================================  =============  ==============  =============
Mode                                   Stage          WNS (ns)        TNS (ns)
=====================================  =============  ==============  =============
Both at once, before repair            placement      -1.972          -1,341.7
Functional, after repair               placement      +0.218          0
Functional                             global route   -0.521          -3.35
=====================================  =============  ==============  =============

The worst functional paths at placement are SRAM reads into their output registers. The SRAM takes 6.75 ns from its clock to its output. Half of the 384 output registers lie within 38 um of their pins, but a tenth lie 400 to 510 um away, pulled towards the word selection, and these paths keep only 0.22 ns. The chain's hops have more than 4.7 ns of slack through the trackers' views. In both modes at once, the reset's path from ``test_mode`` through the reset multiplexer to every register is held to 5 ns from an input delay of 4.07 ns, which no placement meets. The shift mode alone runs at 40 ns and was not reported separately.

Not met or not checked:

- Every SRAM output breaks its Liberty capacitance limit (384 pins in the limits report), which the library gives as 6.4e-14 in its unit of 1 pF and so reads as nil, and the repair cannot mend it. It puts a buffer on every SRAM output instead. One net exceeds the fanout limit of 8.
- The top's scan segments are not stitched, and its registers are not yet scan flops. The column's size allows for them.
- Hold was not checked. A vectorless drop analysis at an activity of 0.1 gave 57 mW and a worst drop of 3.1% beside the clock gates, which drive whole gated clock nets before the tree. Elsewhere the drop stays under 0.3%.
- Global routing was run with congestion allowed. Detailed routing, the clock tree and the sign-off checks were not run.
