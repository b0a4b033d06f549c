Release 2.3: TopMetal2 straps above the trackers, and the search's start flag
=============================================================================

Two faults were found in release 2.3 as run 024 left it. The receiver's GDS broke the kit's rule TM2.bR once, where the grid generator had fed the rows above the trackers by two straps 4 um apart, and the sign-off's deck did not report it. A one-line fault in the link parser, which loads a SEARCH packet's start flag outside the packet's own apply cycle, passed every test. The RTL is unchanged. The receiver's layout is that of run 024 with the supply straps above the trackers redrawn, and the bench has a stronger search run and a new run of its own.

.. figure:: ../doc/top_metal2_straps_2.png
   :width: 80%

   TopMetal1 (blue) and TopMetal2 (red) above the channel between ``u_tracker_2`` and ``u_tracker_3``, 1,200 to 1,560 um by 2,200 to 2,362 um: the pair of release 2.3 over the rows above the trackers, 20 um apart, above the last two pairs of the grid (``make top-metal2-pictures``).

TopMetal2 space
---------------

TM2.bR asks for 5.0 um of space beside a TopMetal2 line over 5.0 um wide where the two run side by side for more than 50 um. The rows above the trackers, from 2,282.64 to 2,328.48 um, lie past the last whole pair of the grid's straps. The grid generator fed them by a pair of its own, ``VDD`` from 2,298 um and ``VSS`` from 2,310 um, 8 um wide and 4 um apart over 2,692 um (``doc/top_metal2_straps_1_2.png``, from the receiver of 1.2, which has the same pair).

.. figure:: ../doc/top_metal2_straps_1_2.png
   :width: 80%

   The same view of the receiver of 1.2: the generator's pair at the top, 4 um apart.

The kit's deck measures TM2.bR as a separation between TopMetal2 and its own wide part. It reports a line beside a wide part only where that line is not itself over 5 um wide, so it misses a pair of two wide lines: the kit's deck passes two straps 8 um wide and 4 um apart over 100 um, and it passed both receivers. ``scripts/top_metal2_space.drc`` holds the edges of the parts over 5 um wide to every TopMetal2 edge instead, and ``signoff/receiver_2.toml`` runs it as a deck of its own. On the receiver of run 024 the sign-off's ``drc`` check with that deck fails::

    FAIL  drc          3 of 5 items passed, 170 s
            fail own/top_metal2_space/TM2.bR: 1 of 'space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um' at (1376.28, 2308.00) in receiver

(the fifth item, the kit's deck, stopped there since that scratch run had no tracker report). ``make top-metal2-space-bad`` runs the deck on seven pairs and requires a marker at each of the three forbidden ones and none at the four allowed ones.

A first mend placed a pair at the grid's spacing at the grid stage. The grid then differed before placement, and the placement, the clock tree and the routes came out anew. That layout signed off (setup +0.498 ns, hold +0.088 ns), but its top tree broke the clock budget of 2.3 in 19 of its 64 window rows: the top's flops at 2.740 to 3.077 ns from the clock pin against 2.64 to 2.94 ns, the domain's spread 0.487 ns against 0.48 ns, and one SRAM clocked 8 ps after a register that feeds it, against the budget's lead of 0 to 0.30 ns. The flat skew with the derates rose from 0.604 to 0.770 ns. No signal runs on TopMetal2, so the mend moved to the finish stage (``flow/receiver/straps.tcl``). It removes the generator's pair, its 73 vias and its pin shapes, and draws a pair at the grid's width and spacing, ``VDD`` from 2,289.38 um and ``VSS`` from 2,317.38 um, with 99 vias. The stubs of TopMetal1 above the trackers run from 2,286.27 to 2,325.33 um for ``VDD`` and from 2,290.05 um for ``VSS``, so that order is the one in which both straps cross every stub of their own net. A first swap centred the pair with ``VSS`` below, where the ``VSS`` stubs did not reach it. The grid stage is that of run 024 again, and the rebuilt layout has the components and nets of run 024's layout; only the supply wiring and pins differ.

The kit's deck still checks M1.e, M1.f, Mn.e and Mn.f, the wide-line rules of Metal1 to Metal5, by the same kind of separation, so they too miss a pair of two lines that are both wider than the rule's width, and such pairs stay unchecked (*Checks beside the sign-off*, section *TopMetal2 space beside wide straps*).

Search start flag
-----------------

With ``if (!(apply_search))`` in place of ``if (apply_search)`` at the register of ``cfg_search_start``, the flag that goes with the search's valid pulse is bit 0 of the last payload word of the configuration packet applied before the SEARCH packet. The bench's search run started a search after an ALIGN with counter 0, which that copy ignores, but its restart followed the first SEARCH packet, whose bit 0 is set, and the restart alone decides the result. No run sent a SEARCH packet with [0] clear.

The search run now sends the ALIGN in effect again during the search, 200 cycles after a symbol start, so the restart follows a packet whose last payload word has bit 0 clear. The new run ``search_stop`` (``make release2-search-stop``, outside the sign-off's twelve runs) starts a search on noise, stops it 300 samples into its window, requires no SEARCH_RESULT for 9,727 samples of the stored stream and the 300,000-cycle allowance, then starts a search again and checks its result field by field. It takes 1.78 million cycles (64 s). ``make release2-search-bad`` runs both on the faulty copy and ``search_stop`` on a second copy that takes the flag of the previous SEARCH packet, which the search run still passes::

    BENCH FAIL [965022] search: no SEARCH_RESULT packet
    BENCH FAIL [860481] search_stop: SEARCH_RESULT after the search was stopped, 13130 samples after the stop

Sign-off
--------

Both levels were signed off with ``--record`` in the main build: ``tracker_2`` on the layout of run 024 with the bench of e0d3a31, and ``receiver_2`` at abb1970.

::

    SIGNOFF PASS tracker_2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS receiver_2: 31 passed; not applicable: rebuilt, faults, record
    PASS  drc          4 of 4 items passed, 1815 s        (receiver_2)
            own/top_metal2_space: 1 rules ran; deck: ran 862 KLayout rules
    pass  top metal space: no marker                        (make top-metal2-space)
    pass  antenna: no markers in 31 rules
    pass  manifest: release 2.3, 42 files, 570.9 MB, from commit 4b93d70977c8 with 3 changed files

``make -k checks-2`` passed every check, with all 64 window rows of the budget of 2.3, and the clock note (``doc/clock_note.rst``) gives the figures of run 024 at the new commit. The scan chains shift through 1,453 and 1,453 flops in the tracker and through 2,616 or 2,615 in each of the receiver's eight. The hand-off ran before the documents were committed, so its manifest counts three changed files.

=====================================  ======================  ======================  ======================
Figure                                 Run 024                 Grid stage pair         Run 025
=====================================  ======================  ======================  ======================
Receiver setup slow, hold fast         +0.319, +0.074 ns       +0.498, +0.088 ns       +0.319, +0.074 ns
Receiver power with its trackers       54.78 mW                54.79 mW                54.78 mW
Flat insertion, skew, with derates     3.035, 0.604 ns         3.231, 0.770 ns         3.035, 0.604 ns
Windows of the 2.3 budget that hold    64 of 64                45 of 64                64 of 64
Top's hold buffers                     1.46%                   1.33%                   1.46%
IR drop over both levels, VDD, VSS     0.076%, 0.082%          0.073%, 0.071%          0.076%, 0.082%
TM2.bR markers (project's deck)        1                       0                       0
Tracker, setup slow, hold fast         +0.597, +0.064 ns       as run 025              +0.597, +0.064 ns
Mutants, tracker; receiver             27/30, 16/20;           27/30, 16/20;           27/30, 16/20;
                                       28/30, 17/20            28/30, 17/20            28/30, 17/20
Bench's twelve runs, tracker and       101, 100 s              132 s (receiver)        125, 123 s
receiver
=====================================  ======================  ======================  ======================

The receiver's setup and power equal those of run 024, and its hold slack moved by 0.2 ps, with the supply wiring as the only difference. The grid stage pair's column is the sign-off of the first mend, whose placement and tree came out anew.

Not checked
-----------

- The wide-line rules M1.e, M1.f and Mn.e, Mn.f of Metal1 to Metal5 between two lines that are both wider than the rule's width, which the kit's deck misses. A plain space check of the same widths and runs marked 1,998 places on the receiver of run 024, 497 of them inside the kit's SRAM, and the one place drawn out (M5.e) lies beside a via pad whose run is under 1 um. That form says nothing about the rules, and it was run by hand.
- A stop of a search during the capture of the secondary symbol, its transform or the group test; ``search_stop`` stops it 300 samples into its window.
- ``search_stop`` runs in CI only, so no gate-level run or mutant of the sign-off sees it.
- The receivers of releases 1.0 to 1.2 keep the generator's pair and break TM2.bR at (1376.28, 2308.00) um. They are kept only to reproduce their records.
