Release 1.2
===========

Release 1.2 is a metal-only ECO on the routed receiver of release 1.1. It gives the navigation software the tracking capacity in STATUS word 4 and raises the minor release number to 2. The change is made as it would be once the base layers of 1.1 are on silicon: no cell is added, moved, removed or resized, fill included, and only wires, vias and the connections of cells already placed change. The trackers are those of 1.1. Releases 1.0 and 1.1 stay as they are, and ``make`` still rebuilds both exactly. The figures below are those of run 016 (``runs/``).

The change
----------

STATUS word 4 by release (*Receiver interface*, section *Packets from the receiver*):

==========  =======================  ===========  ===========  ===========
Bits        Field                    Release 1.0  Release 1.1  Release 1.2
==========  =======================  ===========  ===========  ===========
[31:24]     release major number     0            1            1
[23:16]     release minor number     0            1            2
[15:12]     cells per tracker        0            0            2
[11:8]      trackers                 0            0            4
[7:0]       enabled positions        as in 1.0    as in 1.0    as in 1.0
==========  =======================  ===========  ===========  ===========

The software must know how many cells the receiver that it talks to can track before a derivative with another number exists, so the field comes from the RTL's parameters: the receiver passes ``TRACKERS`` and ``TRACKED_CELLS`` down to the link assembler, and an elaboration check holds their product to the width of the enabled positions. The tracker is hardened at its default of ``TRACKED_CELLS``, which the receiver repeats.

The RTL, reference model and testbench changes are the patches in ``eco/metal/``: ``rtl.patch``, ``model.patch`` and ``tb.patch``, stacked on those of 1.1. ``make metal-tree`` copies the sources of 1.0 to ``build/metal/tree`` and applies the patches of 1.1 and then those of 1.2. ``eco/metal/receiver.json`` describes the patched design to the sign-off, and the patched RTL is synthesized as 1.0 was (``build/metal/synth``) as the reference of the equivalence check. The bench checks bits [31:8] of word 4 in every STATUS reply that arrives whole, and ``make metal-bench-bad`` runs the bench of 1.2 on the RTL of 1.1, which must fail on the release number and on the capacity in every reply and on nothing else.

The metal stage
---------------

``flow/eco/metal.tcl``, with the edits in ``flow/eco/capacity.tcl``, starts from the finished receiver of 1.1 with its fill in place. Inside an incremental global route it rewires the nets below, drops their wires, and the router then wires them again. The stage fails if any cell has changed master, place or orientation, if an antenna violation remains, or if any scene has negative setup or hold slack, since no repair is possible without cells.

Minor number
  Bits [23:16] of the word come from the tie cells of 1.1's release number, each bit's tie driving the second input of its AND-OR gate. Minor number 2 turns bit 0 of the number from 1 to 0 and bit 1 from 0 to 1, so the two gates trade tie nets: ``release_gate[0]`` takes ``release_number[1]``, driven by bit 1's tie-low cell, and ``release_gate[1]`` takes ``release_number[0]``, driven by bit 0's tie-high cell. Every tie cell stays connected. A bit that changes without a partner of the other direction would take the open tie cell ``spare_release_i`` beside it, which then enters the netlist, and its old tie cell would leave it.

Capacity
  Bits [15:8] of word 4 were 0 in 1.1, so each capacity bit that is 1 is the old bit of the transmit FIFO's write data ORed with 1.1's word-4 select (``release_select``, the output of ``release_select_gate``). The stage finds the bit's net from the FIFO rows' flops as 1.1 does and takes the NOR and the inverter of the nearest group that still holds both. Their inputs leave the group's tie-low net, the NOR takes the old net and the select, the inverter takes the NOR's output, and the inverter drives the old net's loads. The select's fan-out grows from 2 to 4. The group's multiplexer would serve with the group's tie-high cell, but that cell is open in 1.1 and would enter the netlist.

.. list-table:: Cells used (run 016)
   :header-rows: 1
   :widths: 18 30 28 24

   * - Bit of word 4
     - Cells
     - Function
     - Distance
   * - 16 (release bit 0)
     - ``g_release[1].u_tie.g_low.u_cell``
     - ``release_gate[0]`` on the tie-low net
     - 37.7 um from ``release_gate[0]``
   * - 17 (release bit 1)
     - ``g_release[0].u_tie.g_high.u_cell``
     - ``release_gate[1]`` on the tie-high net
     - 48.8 um from ``release_gate[1]``
   * - 13 (cells per tracker, 2)
     - ``spare_76_nor``, ``spare_76_inv``
     - old bit OR select
     - 71.1 um from the old bit's driver, loads up to 109.8 um away
   * - 10 (trackers, 4)
     - ``spare_69_nor``, ``spare_69_inv``
     - old bit OR select
     - 109.2 um from the old bit's driver, loads up to 233.1 um away

The 11 rewired nets are the two tie nets of the release bits, for each capacity bit its old net, the NOR's output and the inverter's output, the select, and the tie-low net of each of the two groups. The router drew them again and moved no other net, all on Metal2 to Metal5:

=========  ======  =====================  =======================
Layer      Nets    Elements added         Elements removed
=========  ======  =====================  =======================
Metal2     11      31                     24
Metal3     11      29                     19
Metal4     6       13                     1
Metal5     2       5                      0
Via1       11      18                     14
Via2       11      25                     18
Via3       6       13                     1
Via4       2       6                      0
=========  ======  =====================  =======================

Metal1 changes only where a Via1 lands. TopVia1, TopMetal1, TopVia2 and TopMetal2, the power grid and every component are as in 1.1 (``make route-diff-metal``, ``scripts/route_diff.py``, and the sign-off's frozen check of those layers).

.. figure:: metal_receiver.png
   :width: 100%

   Metal1 to TopMetal1 of the assembled GDS of 1.2 around the change, with the wires and vias that it added in yellow (``make picture-metal``). Group 76 is at the top left and group 69 at the bottom, the long wire runs to the load of bit 10, and the short pair on the left is the release bits' traded tie nets.

Timing of the change
--------------------

The paths through the changed cells have setup slack of +2.978 ns at the slow corner and hold slack of +0.364 ns at the fast one, in function mode, in the stage's view. The stage's worst slack over the whole design is unchanged by the change: setup +0.054 ns and hold +0.088 ns, in the stage's own extraction, which reads the fast corner's hold up to 40 ps higher than the sign-off's (*Release 1.1*, section *Hold margin of the repair*).

Sign-off
--------

``signoff/receiver_metal.toml`` holds the receiver's locked limits and a ``[frozen]`` table whose start is the routed DEF of 1.1, keeping ports, base layers (every cell, fill included, in its place), the clock tree, pins, pin order and outline. Its goals are 0 cells added, moved, removed and resized, and at most 20 nets rerouted. The receiver reads the trackers of 1.1 with their passing report, ``equiv`` proves the final netlist against the synthesized patched RTL of 1.2, and ``rtl`` reads that RTL. In run 016 it passed with 0 cells added, moved, removed and resized, 11 nets rerouted and no change in the kept items or in TopVia1 to TopMetal2. Its worst slack is that of 1.1 at every corner and in both modes, setup +0.038 ns at the slow corner and hold +0.086 ns at the fast one, on the same paths; only the shift mode's setup moved, by 0.1 ps. Flat timing with the trackers of 1.1 gives the figures of 1.1 (``runs/016-release-1.2-metal.rst``).

What the spares can fix
-----------------------

A fix in metal takes gates from the spare groups within reach of the nets that it changes. Each group holds one each of an inverter, a buffer (``sg13g2_buf_2``), a two-input NAND, NOR and XOR, an AND-OR-invert, a multiplexer and a tie-high cell, and the groups stand at most 137.3 um from every free point of the receiver and 130.3 um of the tracker. A fix of up to about four gates, such as gating a bit with a select, inverting or forcing a signal, swapping a multiplexer's select or setting a constant, can be made from one group or two neighbours, at the cost of 100 to 250 um of new wire for each connection. That wire costs setup slack, so a fix on the receiver's reset release into the trackers (+0.038 ns) cannot be made in metal, while one on the link assembler's paths (+3 ns) can. Each group has one buffer for a long or loaded net, since the kit's fan-out limit of 8 binds every new connection, and an inverter pair can stand in for a second one where a group's inverter and a neighbour's are both free.

The spares hold no state: no flop, latch or clock gate. A fix that needs a register, a longer pipeline, another state of a state machine or a change of a counter's width cannot be made in metal, nor can any change to the clock trees or the SRAMs. A function wider than a group, such as an adder or a comparator, cannot either. After 1.2, groups 76 and 69 hold no free NOR or inverter, and the nearest free cell of those kinds is up to 212.1 um (NOR) and 217.5 um (inverter) from the free points near them, against 137.3 um before (the spare check's lines ``reach after the change``). A group's tie-high cell and the release bits' ``spare_release_i`` are open, so a fix that uses one brings that cell into the netlist, which the sign-off counts as a cell added although its place is unchanged.

A later full implementation can seed clocked spare flops. They must be placed with the spare groups after global placement and before clock tree synthesis, with their clock pins on the clock net of their region, their data inputs tied low and their resets tied inactive, so that the tree builder balances them as sinks like every other flop and the sign-off finds every register clocked. They must not be marked don't-touch before the tree is built, since the tree builder then stops on them, and they join the scan chains like other flops so that the shift test covers them. At one flop a group, this adds 39 sinks to the tracker's tree and 80 to the receiver's.
