Release 1.1: the release number and spare cells as an ECO on the routed layouts of 1.0
======================================================================================

Release 1.1 gives the release number in STATUS word 4 and seeds both levels with spare cells. It was made as a functional ECO on the routed databases of release 1.0, by the scripted stages of *Release 1.1*, and ``make signoff`` ran on a clean checkout of 0e4100f into an empty build folder: both levels of 1.0 from synthesis, both ECO stages, and the sign-off of all four configurations with ``--record``, each level's pair side by side. Release 1.0 came out as in run 014, to the last figure of its record. ``make signoff`` took 88 minutes.

.. figure:: ../doc/spares_receiver.svg
   :width: 100%

   The receiver of 1.1: partitions and SRAMs in blue, the channels' soft blockages in beige, the hard blockages in red, each spare group as a green dot with its 150 um reach, and the release number's cells in red. Written by ``make picture-eco`` (``scripts/spare_map.py``).

The patch
---------

=====================  ================================================================================
Patch                  Change
=====================  ================================================================================
``eco/rtl.patch``      the ``tie_cell`` wrapper (a new file), and the link assembler's 16 tie cells in
                       word 4 of STATUS
``eco/model.patch``    the release number in the reference model's STATUS report, and its test
``eco/tb.patch``       the release number checked in every STATUS reply, from one package constant
=====================  ================================================================================

The patched RTL synthesizes to 25,177 cells at the top (1.0: 25,236), with the 16 tie cells kept as instances. The bench passes its nine runs on the patched tree, with 33 STATUS replies checked, and ``make eco-bench-bad`` sees it fail on the release number alone against the RTL of 1.0.

The ECO
-------

The tracker's stage adds 39 spare groups and nothing else. The receiver's stage finds the net from which the transmit FIFO's rows take each of bits [31:16], puts an AND-OR gate in front of its loads, selects the tie cells for word 4 of a STATUS packet, and adds 80 spare groups. ``sending_result`` already drove the fanout limit of 8, so a buffer takes its scan load and the select's inverter. Every cell of 1.0 was locked while the new cells were legalized, and the repair of the new nets on the extracted wires found nothing to do.

=====================================  =========================  =========================
Frozen check figure                    Tracker                    Receiver
=====================================  =========================  =========================
Cells added                            351 (goal 351)             757 (goal 757)
Cells moved, removed, resized          0, 0, 0                    0, 0, 0
Nets rerouted                          149 (goal 160)             306 (goal 320)
Kept and unchanged                     ports, logic, clock tree,  ports, clock tree,
                                       placement, pins, pin       placement, pins, pin
                                       order, outline             order, outline
=====================================  =========================  =========================

The check counts the cells that have a pin connected, so the tie-high cell of each group and the release bits' open tie cells of the other polarity are not among the added. The rerouted nets are the new and rewired nets (tracker 78 tie nets; receiver 37 new and 20 rewired nets of the release number and 160 tie nets) and the neighbours whose wires crossed the new cells' pins (tracker 71, receiver 89). The incremental global routes stored no congestion marker (GRT-1279 in the stages' logs), against 2 and 14 tracks over adjusted capacity in the full routes of 1.0. The router met 96 violations in the tracker and 111 in the receiver in its first pass, which its later passes closed (receiver 111, 4, 0), and both layouts ended with no violation, no wiring fault and no antenna violation.

Spare groups:

=========  ======  =====  ==========  ==========================  ==========================
Level      Groups  Cells  Area, um2   Nearest group, um           Farthest free point, um
=========  ======  =====  ==========  ==========================  ==========================
tracker    39      390    3,608.8     129.3 to 180.0              130.3
receiver   80      800    7,402.8     76.1 to 202.4               137.3
=========  ======  =====  ==========  ==========================  ==========================

The first version of the groups held a resettable flop with its clock tied low. The sign-off's ``constrained`` check failed it (39 register clock pins with no clock), and a clocked spare would add sinks to the frozen clock tree, so the flop gave way to an XOR gate. The first receiver stage also placed 64 groups by the core's free area alone, and 85 cells moved up to 325 um, since the area east of the SRAMs holds no rows; the groups now stand only where a row is. The first hold repair of the receiver's stage padded 10 endpoints of 1.0 that met hold already; its margin is now just under zero.

Timing before and after
-----------------------

Sign-off, worst slack in ns, release 1.0 (run 014, repeated here) against 1.1:

======================  ==========  ==========  ==========  ==========
Check                   Tracker     Tracker     Receiver    Receiver
                        1.0         1.1         1.0         1.1
======================  ==========  ==========  ==========  ==========
Setup, func, slow       +0.537      +0.532      +0.038      +0.038
Setup, func, fast       +2.525      +2.525      +1.770      +1.770
Hold, func, slow        +0.177      +0.177      +0.293      +0.293
Hold, func, fast        +0.069      +0.069      +0.086      +0.086
Setup, shift, slow      +4.992      +4.992      +1.005      +1.005
Hold, shift, fast       +0.069      +0.069      +0.086      +0.086
Standard cells, um2     427,188     430,797     850,816     858,696
======================  ==========  ==========  ==========  ==========

The tracker's worst setup path, from the canceller's phase register to the correlator's ``x_real``, lost 5 ps to a neighbour that the router moved. The paths through the receiver's new gates have +2.087 ns of setup at the slow corner and +0.285 ns of hold at the fast one, by the stage's own extraction.

Flat timing on the ECO netlists, both levels linked:

=====================================  ===========  ===========  ===========  ===========
Flat check (ns)                        func slow    func fast    shift slow   shift fast
=====================================  ===========  ===========  ===========  ===========
Setup, worst, 1.0                      +0.456       +2.688       +0.635       +3.148
Setup, worst, 1.1                      +0.453       +2.688       +0.635       +3.148
Hold, worst, 1.0 and 1.1               +0.172       +0.068       +0.172       +0.068
Hop hold, ``u_tracker_3`` to top       +0.616       +0.182       +0.616       +0.182
=====================================  ===========  ===========  ===========  ===========

Sign-off
--------

The sign-off's own lines of the four configurations (``build/make_signoff.log``):

::

    PASS  frozen       7 of 7 items passed, 137 s
    PASS  slack        39 of 39 items passed, 309 s
    PASS  drc          3 of 3 items passed, 1271 s
    PASS  rtl          7 of 7 items passed, 1388 s
    PASS  mutants      2 of 2 items passed, 1752 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tracker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  slack        39 of 39 items passed, 591 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 133 s
    PASS  slack        45 of 45 items passed, 216 s
    PASS  frozen       6 of 6 items passed, 306 s
    PASS  drc          3 of 3 items passed, 2033 s
    PASS  mutants      2 of 2 items passed, 2984 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS receiver_eco: 31 passed; not applicable: rebuilt, faults, record

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS receiver: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check beside the sign-off passes on the layouts of 1.1 (``make checks-eco``) with the windows and limits of 1.0: every clock window at both corners, with flat insertion 2.721 ns (2.857 ns with derates) and skew 0.410 ns (0.661 ns) at the slow corner; hold buffers 0.75% and 1.11%; utilization 53.65%; channels 60.00 um; IR over both levels 0.074% on VDD and 0.081% on VSS; the reset fan-out; the four-state run in its four scenarios; the worst paths; and the spare check at both levels. The scan shift passes every chain of both releases: 1,290 and 1,289 flops in the tracker, 2,442 and 2,441 in the receiver's eight. The strict antenna deck ran on the assembled GDS of 1.1 beside the receivers' sign-offs in 16 minutes 13 seconds and ended with ``pass  antenna: no markers in 31 rules``. The hand-off of 1.1 was written, and its manifest names the release.

Not met or not checked
----------------------

- No spare flop, for the reason above. A metal-only change with the spares or the release bits' other tie cells has not been tried.
- The incremental global routes' overflow is read from the router's message that it stored no congestion marker; no full global route of the ECO layouts was run.
- The ECO layouts' DRC checks no density and nothing inside the kit's SRAM, as in 1.0. The ``rtl`` check of each ECO leaves the same 321 and 13 compare points to random cycles as 1.0; the receiver ECO's ``equiv`` check proves every point.
- No mutant was drawn in the release number. Its check rests on ``eco-bench-bad`` and on a hand-made change outside the repository.
- The clock note of *Clocking* stays that of run 014; the clock report gives the same figures on the layouts of 1.1.

Release 1.1
-----------

The figures of the run were recorded in f6d1e6e. On that commit, in the same build folder, ``make -j4 release`` ran ``signoff run --release`` at all four configurations beside each other (55 minutes), each receiver reading the passing report of its tracker of the run:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS receiver: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS receiver_eco: 32 passed; not applicable: rebuilt, faults
