Closure at the specification's outline: the tracker at 53% and the receiver around it
=====================================================================================

The tracker was laid out again in the outline that 53% utilization gives from the routed areas of run 013, and the receiver's die was derived again around it. Both levels were built from the committed files into an empty build folder at 6 threads for the tracker and 5 for the receiver, and ``make signoff`` ran on a clean checkout, with both levels' figures recorded. The layouts repeat exactly at these thread counts: the trial builds in the working build folder and the clean run of c449e43 wrote the same DEF of both levels, and the sign-off gave the same figures. ``make signoff`` took 73 minutes.

.. figure:: ../doc/floorplan_receiver_final.png
   :width: 100%

   The routed receiver of this run, written by ``make picture-receiver-final`` and reduced to 64 colours.

Outline
-------

=================================  ==========================  ==========================
Figure                             Run 013                     Run 014
=================================  ==========================  ==========================
Tracker die                        1,300.80 x 1,111.32 um      1,289.28 x 1,096.20 um
Tracker die area                   1,445,605 um2               1,413,309 um2 (goal 1,418,200)
Tracker core                       1,280.64 x 1,088.64 um      1,269.12 x 1,073.52 um
Tracker cells, routed              424,401 um2                 427,188 um2
Tracker utilization                51.97%                      53.39%
Receiver die                       3,792.00 x 2,370.00 um      3,779.52 x 2,362.20 um
Receiver die area                  8,987,040 um2               8,927,982 um2 (goal 9,016,700)
Receiver cells, routed             843,992 um2                 850,816 um2
Channels                           60.00 um                    60.00 um
=================================  ==========================  ==========================

The tracker's core takes 284 rows, the most that 53% of the routed cells and SRAMs of run 013 allows (*Tracker floorplan*, section *Outline*). The receiver's column now spreads its area over the core's whole height, which the width gives by the aspect, and grows by the 39% that the routed top of run 013 showed (*Receiver floorplan*, section *Die and core*). The pins stay on their edges and the keep-out holds no cell and no wire.

Global route
------------

With the SRAM pair centred in the smaller tracker, the TopMetal1 supply stripe beside its west edge stood 3 um outside the edge. Each stripe carries a via stack to the Metal1 rails at every row, which blocks Metal2 to Metal5, so the column of routing between the stripe and the SRAM, through which the logic above reaches the strip, overflowed. The pair was moved until its edges stood clear of the stacks:

==========================================================  ==============================
Tracker, pair position or setting                           Over adjusted capacity
==========================================================  ==============================
Centred (stripe 3 um outside the west edge)                 24 tracks on 21 edges
2.40 um west (stripe inside the west halo)                  5 tracks on 4 edges
4.80 um east                                                16 tracks on 16 edges
7.68 um west (west edge on the 7.2 um grid, stacks 14 and   2 tracks on 2 edges
11 um clear)
7.68 um west, TopMetal1 not held back                       4 tracks on 4 edges
7.68 um west, a full second route after repair              12 tracks on 12 edges
==========================================================  ==============================

The remaining two edges lie at the north-west corner of the upper SRAM (x = 223 to 245 um, y = 446 um), where the nets from the logic above turn down beside the SRAM towards the strip's west mouth. Both have free tracks, and detailed routing ends with no violation. The last three rows were three different attempts at this corner, and the setting of the fourth row was kept.

In the receiver, the strips between the SRAMs of each pair end at the core's east edge and open only to the west, so every net of a pair passes the strip's mouth. At 90 um the top strip's mouth was 116 tracks over at global route (run 013: 120). At 120 um 14 edges remain one track over, all of them beside or over the SRAMs, where only TopMetal1 runs upright. Detailed routing ends with no violation.

Worst paths by class
--------------------

``make -f scripts/checks.mk worst-paths`` lists the ten worst setup paths at the slow corner and hold paths at the fast corner of each level on the sign-off's layouts and parasitics, in ``func`` mode. The worst path of each class:

=========  ==================================================================  ============  ============
Level      Class and path                                                      Run 013       Run 014
=========  ==================================================================  ============  ============
tracker    setup, port budget: ``inst_id`` into ``u_cell_context``             +0.707        +0.794
tracker    setup, logic depth: ``u_canceller`` estimate to the correlator's    +0.781        over +0.80
           squares
tracker    setup, wire across the tracker: ``u_canceller.phase_1`` or the      +0.810        +0.537
           grid-valid flag to the correlator's ``x_real``, 870 to 1,350 um
tracker    hold, port budget: ``scan_in`` and ``res_in`` into                  +0.075        +0.094
           ``u_chain_port``
tracker    hold, SRAM input: canceller estimate to ``A_DIN``                   +0.102        +0.068
receiver   setup, SRAM clock-to-output: read data of ``u_bank_1.u_sram_1`` to  +0.081        +0.686
           its register across the pair, 500 to 620 um
receiver   setup, reset release into the western trackers' ``rst_sys_n`` (3.0  over +0.355   +0.038
           ns bound, 1.635 ns of it inside the tracker's view), 2,100 um from
           the synchronizer
receiver   setup, wire across the column: link parser to cell search           over +0.355   +0.456
receiver   setup, port budget: ``fft_tag`` to ``fft_ready``                    over +0.355   +0.499
receiver   hold, short paths repaired to the margin (scan and sequencer)       +0.094        +0.086
=========  ==================================================================  ============  ============

The receiver's read path from each SRAM to the register that takes its read data was the worst setup path of run 013: the SRAM's access takes 6.8 ns of the cycle at the slow corner, and the placer had gathered a bank's registers in one strip, so the read data of the bank's SRAM in the next strip crossed the pair. Each SRAM's 64 read-data registers are now held in a band of four rows along its pins, and the class left the ten worst (+0.686 ns).

The receiver's worst setup path is now the release of the top's reset into the two western trackers. The constraints bound it to 3.0 ns, of which the tracker's view takes 1.635 ns from its ``rst_sys_n`` pin to its own synchronizer, and the top's reset tree puts its root between the trackers' branch and the column's registers, about 2,100 um from the western trackers' pins. An attempt that moved the root and the synchronizer to the trackers' branch gave +0.329 ns on this class, but 30 tracks over at global route instead of 14 and a clock tree 0.4 ns earlier than the one that the budget of *Clocking* was issued from. It was not kept, so this class stands at +0.038 ns, met with the derates.

The tracker's worst setup path runs from the canceller's phase register near the SRAMs to the correlator's input registers 1,346 um away through 35 cells. In run 013 the same class read +0.810 ns over 869 um; the smaller outline placed the correlator farther from the canceller. The tracker's hold is limited by the SRAM inputs, which repair holds to its margin of 0.1 ns in the flow and which the sign-off's extraction reads 0.03 ns lower.

Sign-off
--------

``make signoff`` ran on a clean checkout into an empty build folder: both flows from synthesis, ``signoff run`` of each level with ``--record``, the checks beside the sign-off, the strict antenna deck beside the receiver's sign-off, the scan shift of every chain and the hand-off. The figures:

==========================================  ===============  ===============
Sign-off figure                             Tracker          Receiver
==========================================  ===============  ===============
Verdict                                     SIGNOFF PASS     SIGNOFF PASS
Setup, func, slow                           +0.537 ns        +0.038 ns
Setup, func, fast                           +2.525 ns        +1.770 ns
Hold, func, slow                            +0.177 ns        +0.293 ns
Hold, func, fast                            +0.069 ns        +0.086 ns
Setup, shift, slow                          +4.992 ns        +1.005 ns
Hold, shift, fast                           +0.069 ns        +0.086 ns
Synthesized cells                           25,820           25,236
Hold buffers                                262 (0.76%)      785 (1.12%)
IR drop, worst rail                         0.020%           0.061%
==========================================  ===============  ===============

The sign-off's own lines, tracker then receiver (``build/make_signoff.log``):

::

    PASS  slack        39 of 39 items passed, 126 s
    PASS  lvs          10 of 10 items passed, 339 s
    PASS  drc          3 of 3 items passed, 1246 s
    PASS  mutants      2 of 2 items passed, 1562 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        45 of 45 items passed, 177 s
    PASS  lvs          11 of 11 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 2468 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS receiver: 30 passed; not applicable: frozen, rebuilt, faults, record

The strict antenna deck ran beside the receiver's sign-off in 12 minutes 50 seconds and ended with ``pass  antenna: no markers in 31 rules``.

Flat timing, both levels linked, with each tracker's parasitics read at its instance path:

=====================================  ===========  ===========  ===========  ===========
Flat check (ns)                        func slow    func fast    shift slow   shift fast
=====================================  ===========  ===========  ===========  ===========
Setup, worst                           +0.456       +2.688       +0.635       +3.148
Hold, worst                            +0.172       +0.068       +0.172       +0.068
Hop hold, ``u_tracker_3`` to top       +0.616       +0.182       +0.616       +0.182
Other hops' hold, least                +1.500       +0.587       +1.500       +0.587
=====================================  ===========  ===========  ===========  ===========

The flat clock report meets every window of the budget at both corners (*Clocking*, section *Clock note*): insertion 2.721 ns, 2.857 ns with derates, and skew 0.410 ns, 0.661 ns with derates, at the slow corner. The static drop over both levels is 0.074% on VDD and 0.081% on VSS. The strict antenna deck finds no marker in the assembled GDS. The scan shift passes every chain: 1,290 and 1,289 flops in the tracker, 2,442 and 2,441 in the receiver's eight.

Not met or not checked
----------------------

- Global route ends 2 tracks over adjusted capacity in the tracker and 14 in the receiver, all with free tracks, after three attempts each. Detailed routing closes both.
- The receiver's worst setup path, the reset release into the western trackers, keeps +0.038 ns.
- The DRC checks no density and nothing inside the kit's SRAM. The sign-off's equivalence leaves 321 of the tracker's and 13 of the receiver's compare points to 20,000 random cycles.
- The surviving mutants are those of run 013; each has its reason in *Verification*, section *Mutants*.

Release 1.0
-----------

The figures of the run were recorded in 1ff40e7. On that commit, in the same build folder, ``make release`` ran ``signoff run --release`` at both levels beside each other (34 minutes), the receiver reading the tracker's passing report of the run:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS receiver: 31 passed; not applicable: frozen, rebuilt, faults

1ff40e7 is release 1.0.
