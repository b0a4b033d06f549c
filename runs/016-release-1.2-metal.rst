Release 1.2: the tracking capacity and minor number 2 as a metal-only ECO on the routed receiver of 1.1
======================================================================================================

Release 1.2 gives the tracking capacity in STATUS word 4, bits [15:12] (cells per tracker, 2) and [11:8] (trackers, 4), and release minor number 2 in bits [23:16]. It was made by the metal stage of *Release 1.2* on the finished receiver of 1.1, with the fill in place, and ``make signoff`` ran on a clean checkout of 862f1de into an empty build folder: both levels of 1.0 from synthesis, both ECO stages of 1.1, the metal stage of 1.2, and the sign-off of all five configurations with ``--record``, the two trackers side by side and then the three receivers side by side. Releases 1.0 and 1.1 came out as in run 015, to the last figure of their records. ``make signoff`` took 145 minutes and exited with status 2: every sign-off, check, scan shift, the hand-off and the antenna deck of 1.2 passed, but the antenna deck of 1.1 never started. The two decks start side by side as two makes, both checked the receiver's synthesis digest through the same temporary file, and one of them stopped when the other had renamed it (``rm: cannot remove 'build/flow/receiver/synth/digest.next'``). f6ca6ed gives each make a temporary file of its own; 20 paired makes on the same digests failed 20 times in the old form and not once in 40 makes in the new one. The deck of 1.1 then ran alone on the same build folder (section *Checks beside the sign-off*). A full ``make signoff`` at f6ca6ed or later has not been run.

.. figure:: ../doc/metal_receiver.png
   :width: 100%

   Metal1 to TopMetal1 of the assembled GDS of 1.2 around the change, with the wires and vias that the change added in yellow, 312 by 237 um (``make picture-metal``, ``scripts/metal_picture.py``). The file is byte for byte the picture of this run.

The patch
---------

=========================  ================================================================================
Patch                      Change
=========================  ================================================================================
``eco/metal/rtl.patch``    the link assembler and the packet link take ``TRACKERS`` and ``TRACKED_CELLS``
                           from the receiver's parameters, word 4 gains the capacity field, an elaboration
                           check holds their product to the width of the enabled positions, and the minor
                           number is 2
``eco/metal/model.patch``  the capacity and minor number in the reference model's STATUS report, and its test
``eco/metal/tb.patch``     bits [31:8] of word 4 checked in every STATUS reply that arrives whole
=========================  ================================================================================

The patches stack on those of 1.1 (``make metal-tree``). The patched RTL synthesizes to 25,168 cells at the top (1.1: 25,177) as the reference of the equivalence check. ``make metal-bench-bad``, which CI runs, passes only when the bench of 1.2 fails on the RTL of 1.1 on the release number and the capacity in every reply and on nothing else.

The metal stage
---------------

``flow/eco/metal.tcl`` rewired 11 nets inside an incremental global route, dropped their wires, and routed them again (stage log ``build/metal/receiver/eco/log.txt``):

===========================  ============================================  ==========================================
Bit of word 4                Cells                                         Distance
===========================  ============================================  ==========================================
16, release bit 0 (1 to 0)   ``release_gate[0]``/A2 onto                   37.7 um from ``release_gate[0]``
                             ``release_number[1]``, the tie-low cell
                             ``g_release[1].u_tie.g_low.u_cell``
17, release bit 1 (0 to 1)   ``release_gate[1]``/A2 onto                   48.8 um from ``release_gate[1]``
                             ``release_number[0]``, the tie-high cell
                             ``g_release[0].u_tie.g_high.u_cell``
13, cells per tracker        ``spare_76_nor``, ``spare_76_inv``            71.1 um from the old bit's driver
                             (group 76)                                    ``_23178_``, loads up to 109.8 um away
10, trackers                 ``spare_69_nor``, ``spare_69_inv``            109.2 um from the old bit's driver
                             (group 69)                                    ``_23162_``, loads up to 233.1 um away
===========================  ============================================  ==========================================

Each capacity bit is NOR(old bit, ``release_select``) followed by the inverter, which drives the old net's loads. The 11 rewired nets are the two release tie nets, for each capacity bit the old net, the NOR's output and the inverter's output (``capacity_data[13]``, ``capacity_data_n[13]``, ``capacity_data[10]``, ``capacity_data_n[10]``, ``_07290_``, ``_07306_``), ``release_select``, and the tie-low nets ``spare_76_zero0`` and ``spare_69_zero0``. The detailed router met 2 to 3 violations in its first pass and ended with none, and the stage found no antenna violation.

The first form of the change moved the two release bits onto their open tie cells ``spare_release_i`` and built the capacity bits from a group's multiplexer with its open tie-high cell. The sign-off's frozen check counts a cell by its connections, so it read 3 cells added and 2 removed although no cell was placed or taken away. The change was rebuilt from cells that were already connected and trades the tie nets of the two bits, and the check then read 0 of each.

``make route-diff-metal`` (``scripts/route_diff.py``) compares the routed DEF of 1.2 with that of 1.1: 11 nets with other pins, 11 with other wires or vias, no net rerouted without a change of pins, special nets and components unchanged.

=========  ======  ===============  =================
Layer      Nets    Elements added   Elements removed
=========  ======  ===============  =================
Metal2     11      31               24
Metal3     11      29               19
Metal4     6       13               1
Metal5     2       5                0
Via1       11      18               14
Via2       11      25               18
Via3       6       13               1
Via4       2       6                0
=========  ======  ===============  =================

The layers whose wires or vias changed are Metal2 to Metal5 and Via1 to Via4; Metal1 only where a Via1 lands, in no element of its own. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and the sign-off's frozen check holds them.

Frozen check
------------

The sign-off's frozen check against the routed DEF of 1.1 (``signoff/receiver_metal.toml``):

=====================================  ==========================================
Figure or item                         Receiver 1.2
=====================================  ==========================================
Cells added, moved, removed, resized   0, 0, 0, 0 (goals 0)
Nets rerouted                          11 (goal at most 20)
Ports, base layers, clock tree,        0 changes each
pins, pin order, outline
TopVia1, TopMetal1, TopVia2,           0 changes each
TopMetal2
=====================================  ==========================================

The 11 rerouted nets are the 11 rewired nets above. The goal of 20 leaves room for the router to move neighbours, as it did in 1.1, where they were 29% of the rerouted nets; here it moved none.

Timing before and after
-----------------------

Sign-off, worst slack in ns, receiver of 1.1 against 1.2:

======================  ==========  ==========
Check                   Receiver    Receiver
                        1.1         1.2
======================  ==========  ==========
Setup, func, slow       +0.038      +0.038
Setup, func, typical    +1.139      +1.139
Setup, func, fast       +1.770      +1.770
Hold, func, slow        +0.293      +0.293
Hold, func, typical     +0.162      +0.162
Hold, func, fast        +0.086      +0.086
Setup, shift, slow      +1.005      +1.005
Hold, shift, fast       +0.086      +0.086
Standard cells, um2     858,696     858,696
Wire length, um         2,448,100   2,448,830
======================  ==========  ==========

Every worst path is the one of 1.1. The only figures that moved are the shift mode's setup at each corner and its output setup, by 0.1 ps (slow +1.0052 to +1.0051 ns).

The paths through the changed cells, by the stage's own extraction: setup +2.978 ns at the slow corner in function mode (``sending_result`` through ``release_select`` and ``spare_69_nor`` to ``g_row[2].stored[10]``), +6.056 ns at the fast corner, and +34.840 ns in shift mode; hold +0.364 ns at the fast corner (``held_sample_count[13]`` through ``spare_76_nor`` and ``spare_76_inv`` to ``g_row[11].stored[13]``) and +1.099 ns at the slow one. The release paths of 1.1 keep +2.087 ns of setup and +0.285 ns of hold. The stage's worst slack over the design is setup +0.054 ns and hold +0.088 ns, as before the change.

Flat timing on the netlists of 1.2 with the trackers of 1.1, both levels linked (``make checks-metal``), equal to 1.1's in every figure:

=====================================  ===========  ===========  ===========  ===========
Flat check (ns)                        func slow    func fast    shift slow   shift fast
=====================================  ===========  ===========  ===========  ===========
Setup, worst                           +0.453       +2.688       +0.635       +3.148
Hold, worst                            +0.172       +0.068       +0.172       +0.068
Hop hold, ``u_tracker_3`` to top       +0.616       +0.182       +0.616       +0.182
=====================================  ===========  ===========  ===========  ===========

Flat clock insertion 2.721 ns (2.857 ns with derates) and skew 0.410 ns (0.661 ns) at the slow corner, 1.126 ns and 0.178 ns (0.282 ns) at the fast one; every window of *Clocking*, section *Clock note*, holds.

Sign-off
--------

The sign-off's own lines of ``receiver_metal`` (``make signoff``'s log):

::

    PASS  equiv        6 of 6 items passed, 310 s
    PASS  frozen       10 of 10 items passed, 662 s
    PASS  slack        45 of 45 items passed, 664 s
    PASS  coverage     3 of 3 items passed, 682 s
    PASS  lvs          11 of 11 items passed, 1781 s
    PASS  rtl          7 of 7 items passed, 2414 s
    PASS  drc          3 of 3 items passed, 4126 s
    PASS  mutants      2 of 2 items passed, 4570 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS receiver_metal: 31 passed; not applicable: rebuilt, faults, record

and of the other four:

::

    SIGNOFF PASS tracker_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS receiver: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS receiver_eco: 31 passed; not applicable: rebuilt, faults, record

``equiv`` proves every point of the final netlist against the synthesized patched RTL of 1.2. ``rtl`` proves 9,286 of 9,300 registers and leaves 14 compare points to 64 random runs of 20,000 cycles with no difference: the 13 of 1.1 in ``u_residual_buffer.u_write_back`` and ``cross_q[6]`` of the same unit, which its proof did not decide on this netlist. The coverage check covered 99.0% of the lines and 98.0% of the branches, and the mutants check caught 30 of 30 and 17 of 20 in control logic, with the three survivors of 1.0. The receiver read the trackers of 1.1 with their passing report of this run.

Checks beside the sign-off
--------------------------

``make checks-metal`` ran every check beside the sign-off on the layout of 1.2 with the windows and limits of 1.0, and all passed: every clock window at both corners; hold buffers 0.75% and 1.11%; utilization 53.65%; channels 60.00 um; IR over both levels 0.074% on VDD and 0.081% on VSS; the reset fan-out; the four-state run in its four scenarios; the worst paths (receiver setup +0.038 ns, hold +0.086 ns); and the spare check. The spare check passes with the 4 cells that the change used taken out (``used: 4 cells taken by the metal change, each connected``), the groups' reach stays 137.3 um, and for the kinds taken every free point lies within 217.5 um of a free inverter and 212.1 um of a free NOR in the 78 groups that still hold them; the 16 release bits each keep two tie cells of opposite polarity, one connected and one open. ``make checks`` and ``make checks-eco`` passed on 1.0 and 1.1 as in run 015.

The scan shift passes every chain of every release: 1,290 and 1,289 flops in the tracker's two chains, and 2,442 and 2,441 in the receiver's eight for 1.0, 1.1 and 1.2. The strict antenna deck ran on the assembled GDS of 1.2 beside the receivers' sign-offs (32 minutes 18 seconds) and ended with ``pass  antenna: no markers in 31 rules``. That of 1.1, lost to the race above, ran alone on the same build folder afterwards (1 hour 10 minutes, beside the release runs) and ended with ``pass  antenna: no markers in 31 rules``. The hand-off of 1.2 was written: release 1.2 in its manifest, 42 files, from 862f1de with one changed file, the run's record in ``runs/signoff.csv``.

Global-route overflow, by ``make congestion`` in this build folder (full route of a copy of each finished layout, report only): tracker 1.0 6 tracks and 1.1 8, receiver 1.0 23, 1.1 24 and 1.2 27, all on edges with free tracks; per layer in *Release 1.1*, section *Global-route overflow*.

Not met or not checked
----------------------

- ``make signoff`` at 862f1de exited with status 2, since the antenna deck of 1.1 did not start (section at the top); it ran alone afterwards. No full ``make signoff`` has run on the fixed makefiles.
- No mutant was drawn in the release number or the capacity. Their checks rest on ``eco-bench-bad`` and ``metal-bench-bad``, and the bench's capacity constants are typed from the specification apart from the RTL's parameters.
- The model's decoder accepts any capacity that fills the eight positions; the bench accepts 2 by 4 only. A STATUS reply cut by ``rst_sys_n`` is not checked.
- The layout's DRC checks no density and nothing inside the kit's SRAM, as before. ``rtl`` leaves 14 compare points to random cycles (13 in 1.1); ``equiv`` proves every point.
- The stage's own timing view reads the fast corner's hold up to 40 ps from the sign-off's (*Release 1.1*, section *Hold margin of the repair*); the figures above are the sign-off's.
- After 1.2, groups 76 and 69 hold no free NOR or inverter, and no spare flop exists anywhere (*Release 1.2*, section *What the spares can fix*).

Release 1.2
-----------

The figures of the run were recorded in 832c338. On that commit, in the same build folder, ``make -j5 release`` ran ``signoff run --release`` at all five configurations beside each other, each receiver reading the passing report of its tracker of the run, and exited with status 0:

::

    SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS receiver_metal: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS receiver_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS receiver: 31 passed; not applicable: frozen, rebuilt, faults

``.ci/run`` on a clean clone of 832c338 with an empty HOME passed in 90 minutes while the release runs and the antenna deck shared the machine.
