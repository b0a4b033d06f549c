Routes, views and first whole sign-off of the tracker
=====================================================

The tracker was routed from its tree (flow of 99b9eb1) on Metal2 to TopMetal1, with a diode at the first cell of each input pin, since the top reads the pins through an abstract. Only TopMetal1 runs upright over the SRAM pair, so the wires between the strip and the north band crowd into the columns beside it. With the global router's Metal2 capacity cut by 65%, 124 tracks overflowed, most of them upright beside the upper SRAM's north-west corner:

::

    [INFO GRT-9010] 107 gcell edges exceed the adjusted capacity by 124 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (518.4, 374.4) (547.2, 403.2) um: 96% of what detailed routing can fill

.. figure:: ../doc/tracker_final.png
   :width: 600

   The routed tracker, drawn by ``make picture-tracker-final`` from the rebuilt layout of run 013 and reduced to 64 colours; the layout of this run held 201 hold buffers, where that of run 013 holds 213.

Metal2 is now cut by 40%. A cut that took more of Metal2 only in the columns made the overflow worse (200 tracks), and a Metal3 cut of 40% moved it without lowering it. 14 tracks on 14 gcell edges remain over the adjusted capacity after repair, at the upper SRAM's north-west corner and in the strip, all with free tracks. The detailed route took 2 s and ended with no violation; antennas, fill (fill cells alone) and the wiring check are clean.

On the tree before the capacitance scaling of run 010, Metal3 cut by 50% and the upper layers by 15%:

=====================================  ===========  ===========  ===========
Metal2 cut                             65%          50%          40%
=====================================  ===========  ===========  ===========
Overflow, first route (tracks)         124          48           21
Overflow after repair (tracks)         116          25           1
Setup slack after repair, flow, slow   +0.502 ns    +0.535 ns    +0.341 ns
=====================================  ===========  ===========  ===========

On the final tree the same settings leave 38 and 14 tracks, and +0.479 ns.

The first whole sign-off failed ``parasitics`` on 52 input nets: the diodes were named after their pins, brackets and all, and the timer did not match the extracted pins of such names. They are now numbered. The run after it:

::

    PASS  slack        39 of 39 items passed, 50 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  lvs          10 of 10 items passed, 292 s
    PASS  ir           2 of 2 items passed, 531 s
    FAIL  bench        11 of 12 items passed, 68 s
            fail run/test=search: BENCH FAIL [725023] search: no SEARCH_RESULT packet, after: [62766] model exchanges positions 0 and 1
    figures: ... power_mw=11.783 period_ns=8.138 setup_slack_ns=0.72062 hold_slack_ns=0.066519
    SIGNOFF FAIL tracker (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record

==================================  ===========  ===========  ===========
Sign-off figure                     slow         typical      fast
==================================  ===========  ===========  ===========
Setup slack, func                   +0.721 ns    +1.875 ns    +2.524 ns
Hold slack, func                    +0.315 ns    +0.171 ns    +0.067 ns
Setup slack, shift                  +2.313 ns    +3.325 ns    +3.883 ns
Mean clock latency                  1.418 ns     0.881 ns     0.573 ns
==================================  ===========  ===========  ===========

Clock skew 0.181 ns, clock slew 63 ps, port skew 0.080 ns, utilisation 52.2%, cell area 426,943 um2 without fill, 29,749 placed cells, 201 hold buffers (0.62% of the cell area), wire 1,629,686 um, static drop 0.025% with 11.8 mW. The abstract and the three timing views are written from the final database, each view in a session of its own.

A second whole run on the same layout, after the bench's ``search`` run was mended at 54a1d0d, passed the bench, coverage and gate-level simulation:

::

    FAIL  mutants      1 of 2 items passed, 951 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL tracker (not signed off): 27 passed; failed: mutants, record

Not met or not checked: the bench catches 23 of 30 mutants, under the 85% that ``mutants`` asks; it does not read the layout. ``record`` fails for want of a row in ``runs/signoff.csv``. The global route keeps 14 tracks over its adjusted capacity. Density and the SRAM's inside are not checked by the DRC. No ECO stage was needed.
