Tracker outline from the first full-size placement
==================================================

The first synthesis of the tracker RTL gave 27,241 cells and 661,015 um2 with the two SRAMs, against the 16,000 cells that the plan's outline of 1,200 by 1,025 um rested on. Placed in that outline, with scan flops and repair, the tracker used 61.0% of its core, and the floorplan check stopped on the utilization rule:

::

    fail  utilization: 61.0% of the core, band 45 to 60%

The outline was derived again from the measured areas, as *Tracker floorplan*, section *Outline*, gives: the growth from synthesis to placement (16.4%) and an allowance of 4% for the clock tree and hold buffers put the routed cells and SRAMs at 736,270 um2, which needs a core of 1,389,188 um2 at 53%. The plan's aspect ratio was kept. The same netlist was then placed again.

=========================  =================  =======================
Figure                     1,200 by 1,024 um  1,300.80 by 1,111.32 um
=========================  =================  =======================
Core utilization, placed   61.0%              51.6%
Worst setup slack          -0.045 ns          +0.305 ns
Total negative slack       -0.045 ns          0 ns
=========================  =================  =======================

The RTL of this run came from the working tree before the tracker was committed, so its figures differ slightly from later runs. Hold was not analysed, since the clock tree is not built at placement. The top's floorplan, which assumed the old outline, must take the new one.
