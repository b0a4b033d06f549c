Both levels from a clean build to SIGNOFF PASS, and the checks beside the sign-off
==================================================================================

Both levels were built again from the committed files into an empty build folder, with the flows of a5bbd6e and the tracker's changes up to e277d99, at 6 threads for the tracker and 5 for the receiver: ``make finish-tracker`` (synthesis to the abstract, views and GDS) took about 2 minutes and ``make finish-receiver`` about 4. Every figure of the rebuilt layouts equals that of the layouts before them: the tracker's 424,401 um2 of cells and 213 hold buffers, and the receiver's 843,992 um2, 869 hold buffers and a detailed route that ends with no violation. The layouts repeat exactly at these thread counts.

.. figure:: ../doc/floorplan_receiver_final.png
   :width: 100%

   The routed receiver of this run, written by ``make picture-receiver-final`` and reduced to 64 colours.

Sign-off
--------

The tracker ran first, at 549f51c, with ``signoff run signoff/tracker.toml -j 8 --record`` (21 minutes):

::

    PASS  slack        39 of 39 items passed, 206 s
    PASS  lvs          10 of 10 items passed, 274 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  gatesim      18 of 18 items passed, 983 s
    PASS  drc          3 of 3 items passed, 1059 s
    PASS  mutants      2 of 2 items passed, 1234 s
    SIGNOFF PASS tracker: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

A run of the receiver's ``drc``, ``lvs`` and ``levels`` alone, at 19afc8f, then passed every item but the pending rows, which had nothing left to hold. The 8,192 off-grid Metal1 pin shapes of the earlier run were inside the kit's SRAM layout, which that run checked as part of the tracker because the tracker had not yet passed. With the tracker's passing report the deck leaves the tracker and the SRAM as black boxes, and the GDS merge needed no change. The structure check passed once the unread sample inputs were listed bit by bit. With the pending list empty, the whole receiver ran at b49a45a with ``signoff run signoff/receiver.toml -j 8 --record`` (28 minutes):

::

    PASS  slack        45 of 45 items passed, 81 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  lvs          11 of 11 items passed, 555 s
            note: black boxes, not checked inside: tracker (passed in .../signoff/tracker/report.json)
    PASS  ir           2 of 2 items passed, 743 s
    PASS  gatesim      18 of 18 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 1608 s
    PASS  mutants      2 of 2 items passed, 1658 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS receiver: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs time ``func`` and ``shift`` at the slow, typical and fast corners:

==================================  ===========  ===========  ===========  ===========
Sign-off figure (ns)                Tracker      Tracker      Receiver     Receiver
                                    slow         fast         slow         fast
==================================  ===========  ===========  ===========  ===========
Setup slack, func                   +0.707       +2.539       +0.082       +1.939
Hold slack, func                    +0.261       +0.075       +0.300       +0.094
Setup slack, shift                  +2.241       +3.890       +0.544       +3.104
Hold slack, shift                   +0.261       +0.075       +0.300       +0.094
==================================  ===========  ===========  ===========  ===========

Tracker: clock latency 1.334 ns, skew 0.181 ns, slew 62 ps, utilisation 51.97%, 29,941 placed cells, static drop 0.020% at 11.69 mW, lines 99.6% and branches 99.6% covered, mutants 26 of 30 and 15 of 20 (control). Receiver: clock latency 2.294 ns, skew 0.231 ns, slew 63 ps, 34,882 placed cells, static drop 0.075% at 83.34 mW (the four trackers counted at their own run's 11.69 mW each), lines 99.0% and branches 98.0% covered, mutants 30 of 30 and 17 of 20 (control). The receiver's power was 36.58 mW in the previous record, when the trackers were not counted. The survivors are those listed in *Verification*, section *Mutants*.

Checks beside the sign-off
--------------------------

``make -f scripts/checks.mk -k checks`` on the sign-off's final netlists and extracted parasitics of both runs passed every check (25 s). The clock report, ``flat`` form, with the 5% derates of the constraints:

=====================================  ===============  ===============
Flat clock figure (ns)                 Slow             Fast
=====================================  ===============  ===============
Tracker clock pins, from clk_sys       1.007 to 1.051   0.439 to 0.479
Tracker flops, from the tracker pin    1.123 to 1.307   0.470 to 0.543
Tracker SRAMs, from the tracker pin    1.039 to 1.043   0.424 to 0.426
Tracker flops, from clk_sys            2.130 to 2.358   0.909 to 1.022
Top flops, from clk_sys                2.198 to 2.422   0.946 to 1.026
Top SRAMs, from clk_sys                2.068 to 2.203   0.895 to 0.933
Insertion, largest, with derates       2.543            1.078
Skew over clk_sys, with derates        0.598            0.257
Skew over clk_sys, without derates     0.375            0.163
=====================================  ===============  ===============

The report gives each tracker's flops and SRAMs from its own clock pin; the figures from ``clk_sys`` above add the pin's arrival per instance.

Flat timing, both levels linked, with each tracker's parasitics read at its instance path:

=====================================  ===========  ===========  ===========  ===========
Flat check (ns)                        func slow    func fast    shift slow   shift fast
=====================================  ===========  ===========  ===========  ===========
Setup, worst                           +0.081       +2.728       +0.545       +3.104
Hold, worst                            +0.255       +0.094       +0.255       +0.094
Worst hop setup                        +4.561       +6.606       +36.423      +38.468
Worst hop hold, u_tracker_3 to top     +0.623       +0.189       +0.623       +0.189
Other hops' hold, least                +1.494       +0.595       +1.494       +0.595
=====================================  ===========  ===========  ===========  ===========

The 16 drivers without parasitics in flat timing are the unread ``smp_data`` inputs, which carry no wire. The hold-buffer share is 0.65% in the tracker (213 cells) and 1.23% at the top (869 cells); the tracker's utilization 51.97%; the four channels 60.00 um; the static drop over both levels 0.081% on VDD and 0.095% on VSS; the tracker's ``rst_sys_n`` reaches its reset synchronizer alone; and the four-state run from X gives no unknown control output in 424 ``clk_sys`` and 345 ``clk_nav`` cycles.

``make signoff`` then ran end to end at 599e5ec (67 minutes, with the continuous-integration run beside it for its last 20): both flows found their stages current by content and ran nothing, the tracker and the receiver gave SIGNOFF PASS again with the figures above, every check beside the sign-off passed with the same figures, and the hand-off was written. The scan shift through every chain of both levels (``make scan-shift-tracker scan-shift-receiver``: 1,290 and 1,289 flops in the tracker's chains, 2,442 and 2,441 in the receiver's eight) passed on its own and was added to ``make signoff`` after that run.

Not met or not checked:

- The clock windows of *Clocking*, section *Budget*, are not met, as in run 012: the measured figures are recorded in *Clocking*, section *Measured*. The limits hold.
- The SRAM clock pins lead the mean of their capture flops by 0.17 ns in the trackers and 0.15 ns at the top at the slow corner, but lead the earliest tracker flop by 0.08 ns only.
- Density is not checked by the DRC, and the inside of the kit's SRAM not at all. The equivalence proof leaves 323 of the tracker's and 14 of the receiver's compare points to 20,000 random cycles.
