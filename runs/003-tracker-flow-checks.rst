Flow checks seen to fail
========================

Each check that the tracker's floorplan and placement stages make was run once on an input that breaks it, in a scratch copy of the flow, and each stopped its stage with a non-zero exit:

=================================  ==================================================  ================================================================
Check                              Bad input                                           What the stage printed
=================================  ==================================================  ================================================================
constraint that matches nothing    ``bogus_port`` added to the ``res_out`` delay       ``[WARNING STA-0366] port 'bogus_port' not found.``
unconstrained endpoint             the ``res_out`` maximum output delay removed        ``timing is not fully constrained``, with the 49 ports listed
illegal macro                      the upper SRAM moved 100 um onto the lower one      ``macros ...g_cell[1]... and ...g_cell[0]... overlap``
unconnected supply                 the SRAMs' ``VSS!`` left out of the connections     ``2 supply pins are unconnected``
=================================  ==================================================  ================================================================

A macro placed off the core or off the manufacturing grid takes the same path as the overlap but was not tried, since the placement command itself refuses such a place.

The floorplan check has its bad input in ``tests/cases/floorplan_bad.tcl``, and ``make check-floorplan-bad``, which CI runs, fails unless the check reports each broken rule:

::

    fail  macro_orientation: orientations MX R90, expected MX below and R0 above
    fail  macro_pair: lower MX, upper R90, strip 8.64 um
    fail  north_band: macros reaching above y 811.32: {u_canceller.g_cell\[1\].u_grid.u_macro}
    fail  pin_side: signal pins off the north edge: res_in_valid
    fail  pin_order: res_out west, res_in east, the rest between: res_in_valid
    fail  pin_mirror: res_out bits mirror res_in bits about the middle: res_out_valid
    fail  layers: routing up to TopMetal1, supply pins on TopMetal1, nothing above TopMetal1: VDD
    fail  scan_chains: lengths 1303 764, scan flops outside a chain 538, breaks: {chain 1 after 764 cells}

The scan shift simulation (``make scan-shift-tracker``) sends a random stream into both chains of the placed netlist and expects it back after the stitched lengths. On the placed tracker it found both, and on the synthesized netlist, which has no chains, it failed:

::

    chain 0 shifts through 1289 flops
    chain 1 shifts through 1288 flops

    ERROR: scripts/scan_shift_tb.sv:62: chain 1 shifts through 0 flops, expected 1288

The utilization rule is not broken by that input. It failed on the first placement in the plan's outline (run 001).
