Release 1.1
===========

Release 1.1 is a functional ECO on the routed databases of release 1.0. It adds the release number to STATUS word 4 and seeds both levels with spare cells, so that later fixes can be made in metal only. The RTL, scripts and constraints of 1.0 stay as they were at the RTL freeze, and ``make`` still rebuilds the databases of 1.0 exactly. The figures below are those of run 015 (``runs/``).

The change
----------

STATUS word 4 carries the release number above the enabled positions (*Receiver interface*, section *Packets from the receiver*):

==========  =====================================  ===============
Bits        Field                                  Release 1.1
==========  =====================================  ===============
[31:24]     release major number                   1
[23:16]     release minor number                   1
[15:8]      0                                      0
[7:0]       enabled positions                      as in 1.0
==========  =====================================  ===============

Each of the 16 bits comes from a tie cell of its own, behind the wrapper ``tie_cell``, and the link assembler selects them for word 4 of a STATUS packet. The RTL, reference model and testbench changes are the patches in ``eco/``: ``rtl.patch``, ``model.patch`` and ``tb.patch``. ``make eco-tree`` copies the sources of 1.0 to ``build/eco/tree`` and applies them, and ``eco/receiver.json`` and ``eco/tracker.json`` describe the patched design to the sign-off. The patched RTL is synthesized as 1.0 was (``build/eco/synth``), and that netlist is the reference of the receiver ECO's equivalence check.

The ECO stages
--------------

Both stages start from the finished database of 1.0, remove the fill, make their changes inside an incremental global route, and legalize the new cells into free sites while every cell of 1.0 is locked. The router then wires the new and changed nets and the few neighbours whose wires the new cells displace, the fill goes back, and the result is extracted and timed at both corners.

``flow/eco/tracker.tcl`` adds the tracker's spare groups and changes nothing else.

``flow/eco/receiver.tcl`` brings the release number into the routed receiver and then adds its spare groups. The transmit FIFO's rows take bits [31:16] of the assembler's word through buffers from one net a bit. The stage finds that net from the rows' flops, checks that it feeds those rows alone, and puts an AND-OR gate in front of its loads:

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Cell
     - Count
     - Function
   * - ``release_select_gate`` (``sg13g2_and4_1``)
     - 1
     - ``sending_status``, not ``sending_result``, word index 3
   * - ``release_select0_buffer``, ``release_select1_buffer``
     - 2
     - the select to eight gates each
   * - ``release_result_buffer``, ``release_result_inverter``
     - 2
     - ``sending_result`` drives the fanout limit of 8 already, so a buffer takes its scan load and feeds the inverter
   * - ``g_release[i].u_tie.g_high.u_cell`` or ``g_low``
     - 16
     - the release number's bit ``i``, named as the patched RTL names it
   * - ``spare_release_i``
     - 16
     - a tie cell of the other polarity beside each bit, output open
   * - ``release_gate[b]`` (``sg13g2_a21o_1``)
     - 16
     - word bit ``b`` is the old bit, or the select and the tie

The old bit is 0 whenever the select is high, so the gate gives word 4 its new field and leaves every other word as it was. The stage then repairs the new nets on the extracted wires of the rest, with every cell of 1.0 held, at a hold margin of -0.001 ns (section *Hold margin of the repair*), and reports the paths through the new gates: setup +2.087 ns at the slow corner and hold +0.285 ns at the fast one, both in function mode.

To change the release number in metal only, the net ``release_number[i]`` of a bit is moved from its tie cell to the cell ``spare_release_i`` beside it, which has the other polarity. Release 1.2 does so for bits 0 and 1 (*Release 1.2*).

Spare groups
------------

Each group holds the cells that the likely fixes of this logic need, each input tied low and each output open:

==========  ====================  ======
Kind        Cell                  Inputs
==========  ====================  ======
inv         ``sg13g2_inv_1``      1
buf         ``sg13g2_buf_2``      1
nand        ``sg13g2_nand2_1``    2
nor         ``sg13g2_nor2_1``     2
aoi         ``sg13g2_a21oi_1``    3
mux         ``sg13g2_mux2_1``     3
xor         ``sg13g2_xor2_1``     2
high        ``sg13g2_tiehi``      0
low0, low1  ``sg13g2_tielo``      0
==========  ====================  ======

The two tie-low cells drive the 14 inputs, eight at most each, as the kit's fanout limit allows. The tie-high cell is a spare tie of its own. The cells and their tie nets are marked don't-touch, so that repair and resizing leave them alone, and the fill takes only the sites left free. A group is named ``spare_N_KIND``.

The groups stand on a grid of 200 um squares over the core, one group a square at the free point nearest the square's centre, where a free point lies in a row and outside macros, partitions and hard placement blockages. The receiver's channels between the partitions are soft blockages and take groups too.

=========  ======  =====  ==========  ==========================  =============================
Level      Groups  Cells  Area, um2   Nearest group, um           Farthest free point, um
=========  ======  =====  ==========  ==========================  =============================
tracker    39      390    3,608.8     129.3 to 180.0              130.3
receiver   80      800    7,402.8     76.1 to 202.4               137.3
=========  ======  =====  ==========  ==========================  =============================

.. figure:: spares_tracker.svg
   :width: 60%

   The tracker's spare groups (green, each with its 150 um reach) around its two SRAMs (blue), written by ``make picture-eco``.

.. figure:: spares_receiver.svg
   :width: 100%

   The receiver's spare groups in its column and channels, and the release number's cells (red) by the transmit FIFO, written by ``make picture-eco``.

The groups hold no flop. The sign-off wants every register clocked in every mode, and a spare flop could be clocked only from a leaf of the frozen clock tree, which this release keeps as it was. A fix that needs a register therefore needs a change below the metal layers.

``scripts/spares.tcl`` (``make -f scripts/checks.mk spares``) holds each ECO layout to complete groups, every input on its group's tie-low cell, every output open, a group within 150 um of every free point, and two tie cells of opposite polarity within 20 um of each release bit, one of them driving the bit and the other open. On a layout that a metal change has made, it takes the cells that the change lists as used out of the count, checks that each of them is connected, and gives the reach of every kind that the change took.

Sign-off
--------

Each ECO has its own configuration, ``signoff/tracker_eco.toml`` and ``signoff/receiver_eco.toml``, with the locked limits of its level, a ``[frozen]`` table whose start is the DEF of 1.0, and goals on the ECO's figures. The receiver ECO reads the tracker ECO's views and passing report.

==============================  ==================================================  ===========================================
Item                            Tracker                                             Receiver
==============================  ==================================================  ===========================================
Kept                            ports, logic, clock tree, placement, pins, pin      ports, clock tree, placement, pins, pin
                                order, outline                                      order, outline
Cells moved, removed, resized   0                                                   0
Cells added, at most            351 (the spare cells with a pin connected)          757 (the release number's 37 connected cells
                                                                                    and the spares' 720)
Nets rerouted, at most          160                                                 320
Equivalence                     final against the synthesized netlist of 1.0        final against the synthesized patched RTL
==============================  ==================================================  ===========================================

The tracker's spares have no function, so its logic check finds no change. ``make signoff`` builds 1.0 and both ECOs and signs off all four configurations. ``make checks-eco`` runs every check beside the sign-off on the ECO layouts with the windows and limits of 1.0, and ``make handoff`` writes the views of 1.1.

Hold margin of the repair
-------------------------

The repair runs at a hold margin of -0.001 ns because, in the stage's first form, a margin of 0 padded ten endpoints of 1.0 that met hold at sign-off. ``make hold-views`` (``flow/eco/hold_views.tcl``) repeats the stage's view of 1.0 before its repair and compares it with the sign-off of 1.0, endpoint by endpoint, and in views that each take one factor as the sign-off takes it: the corners loaded, the parasitics, the derates and the clock latency. On the databases of run 015 the stage's view has no endpoint below zero hold slack (worst +0.088 ns at the fast corner, against +0.086 ns at sign-off), and its repair at a margin of 0 adds no cell, so the padding of the first form was not seen again and its ten endpoints cannot be named.

Of the four factors only the parasitics move the slack. The stage's own extraction gives the clock nets less resistance than the sign-off's, so the clock arrives up to about 60 ps earlier at the fast corner, and over the 15,548 endpoints under 0.3 ns the stage's hold slack differs from the sign-off's by -82 to +40 ps. With the sign-off's parasitics, corner, derates and reference pins all taken, the lowest endpoints match it within 0.1 ps. The stage's hold figures therefore stand for the sign-off's only to within those 40 ps, and the margin of -0.001 ns guards nothing that the sign-off judges. Release 1.2 runs no repair and reads hold at a margin of 0.

Global-route overflow
---------------------

The ECOs' incremental global routes stored no congestion marker, which says nothing of their overflow, since a global route of a routed database routes none of its nets. ``make congestion`` (``flow/congestion.tcl``) measures the overflow of each finished layout by a full global route of a copy in memory, with every signal wire removed and the settings of the level's own global-route stage, and writes nothing back.

==========  ===========  ===========  ============  ============  ============
Layer       Tracker 1.0  Tracker 1.1  Receiver 1.0  Receiver 1.1  Receiver 1.2
==========  ===========  ===========  ============  ============  ============
Metal2      1            3            3             2             4
Metal3      1            3            0             2             0
Metal4      4            2            2             4             2
Metal5      0            0            1             1             0
TopMetal1   0            0            17            15            21
Total       6            8            23            24            27
==========  ===========  ===========  ============  ============  ============

The figures are tracks over the adjusted capacity, and every overflowing edge has free tracks. The 2 tracks of the tracker's flow were read on the clock-tree database before repair, and its finished layout measures 6. The 14 of the receiver's flow came from its incremental route after repair, while the flow's first full route ended 43 tracks over. The spare groups add 2 tracks in the tracker, around ``spare_7``, and 1 in the receiver. The 3 tracks between the receivers of 1.1 and 1.2, which differ in 11 nets, show how much a full route of a finished layout moves with a small change. The figures are those of run 016. Detailed routing ends with no violation in every layout.
