Release 2.3: the ramp term without quadrant steps, weighed and limited
=======================================================================

The timing loop of release 2.2 still lost weak cells beside strong ones on the same pilot subcarriers, and its mend had taken the tracker past the floorplan's utilization. Release 2.3 changes the ramp term of the timing error in the specification, the reference model and the tracker's RTL, and draws both levels again through sign-off with the tracker at 55.96% of its core.

.. figure:: ../doc/release2_tracker.png
   :width: 60%

   The routed tracker of release 2.3 (``make release2-picture-tracker-final``).

Fault
-----

Two inputs lost or disturbed a weak cell of pilot amplitude 150 at position 1 behind a strong cell at position 0. In the first the weak cell is 100 ns early. Its young grid, which still held what the strong cell's young grid left in the residual, passed the test of 2.2 (ratio 1.78 to 1.87) with a ramp that pointed away from the delay, and q(G) / 16 moved sigma by up to 120 ns in one update. The slope overshot, the timing rate took the steps, and the cell was lost. In the second the strong cell kept the limit cycle that the specification described. Its slope ran through a cycle of six updates of about 40,000 either way, and its cancellation error filled the weak cell's grid, which then failed the test while its timing rate moved its slope by 1.9 ns a subframe.

The limit cycle comes from G itself. The second product of each term took the quadrant of h(m), so a pair of estimates on opposite sides of a quadrant boundary added a term at about 45 degrees to the pair's mean phase. In the reference model on the second input, q(G) of the strong cell stepped between about 0 and 1.28 million as one pair crossed, and t between -85,000 and +85,000. A relay of that size in the loop keeps the cycle.

Mend
----

- Both products of a term of G take the quadrant of the earlier estimate, c(h(m-1)). A term then turns by half the phase step of its pair whether or not the pair straddles a boundary, and q(G) follows a small ramp without steps. The correlator's change is in the signs of two operands and costs no cell.
- The ramp term is q(G) / 4 where 64 (abs(Re G) + abs(Im G)) >= 127 S and q(G) / 16 otherwise, and is limited to -2^21 and 2^21. A clean grid (a cell alone, or a strong cell) reads 1.99 and more, and finds a delay in a few subframes at the full weight. The grid of a weak cell beside a strong one reads about 1.95, and its noisy q(G) takes a quarter of the weight.
- The grid's age counts the loop updates since the pass that built it. A young grid (its first 24 updates) needs 16 (abs(Re G) + abs(Im G)) >= 31 S, a mature one 4 (abs(Re G) + abs(Im G)) >= 7 S as in 2.2. The stricter test keeps the biased young grids out, and the mature test lets a cell of pilot amplitude 15 or 30 alone measure its delay once its grid has averaged the noise.

While the ramp is not coherent, t stays 0 and rho keeps its value, so sigma still advances by rho d. With the limit on the ramp term, no coherent update moves rho by more than 2^21 / 64 through the ramp term, and on the inputs below the test no longer fails in long runs.

The source is ``release2/timing_loop_ramp.patch`` on the tracker's correlator and loop filter and on the reference model. The bench's model and its two new tests are in ``release2/tb.patch``, and the release number (2.3) in ``release2/release.patch`` and ``release2/model.patch``.

Rules judged in the reference model
-----------------------------------

The rules below ran on copies of the reference model with the same draws (``make release2-loop-draws``): 24 draws of a weak cell of 400 at position 0 exchanged with a strong one, 120 of a weak cell of 150, 400 or 1,200 at position 1, 120 of such a cell 100 ns early or late from its CELL slope, and 24 of a cell alone of 8,000 100 ns from its CELL slope. A cell is lost when its power falls below half its own, and missed when its slope after 15 subframes lies more than 30% of the delay away.

============================================================  ===========  ===========  ===========  ===========
Rule                                                          Exchanged,   Beside,      With delay,  Delay alone,
                                                              least power  least power  lost or      error after
                                                                                        missed       15 subframes
============================================================  ===========  ===========  ===========  ===========
2.2                                                           105,088      0.911        4 of 120     64,736
one quadrant a term, q(G) / 16                                118,441      0.428        0            790,735
one quadrant, q(G) / 4 limited to 2^21, test 31/16 (*)        100,485      0.713        0            4,830
the same, no ramp term in a grid's first 16 updates (*)       107,032      0.922        0            31,980
the same, q(G) / 16 in the first 24 (commit 4c751d4)          106,523      0.939        0            20,533
2.3: q(G) / 4 on a clean grid, q(G) / 16 otherwise            106,191      0.946        0            4,830
============================================================  ===========  ===========  ===========  ===========

The rows marked (*) also held sigma's advance while the test failed. In the second of them that changed no figure against a run without it, and the first was not run without it. The rule of 4c751d4 weighed the ramp term by age alone. Its sign-off failed the bench's ``search`` run: the followed cell, whose CELL packet is 1,000,000 off and which drifts by 3,000 a symbol, crept through its young grid at q(G) / 16 and was pulled in at the 25th update, inside the window of the check, so that its frequency error reached 24,059,898 against 2^24, its phase spread 318,452,845 against 175,000,000 and its slope spread 555,326 against 310,000. Its grid reads 1.98 to 1.99 from the fourth update, so the clean-grid weight pulls it in before the window (10,376,166, 65,438,593 and 106,805 in 2.3; 10,856,305, 87,033,519 and 153,631 in 2.2). A limit of 2^22 lost 38 of the 120 cells with a delay, and q(G) / 8 on a mature grid left the delay alone 197,835 away.

On the fault's two inputs (six noise seeds each, 30 and 40 subframes):

========================================  ==========================  ==========================  ==========================
Input                                     Loop of 2.0                 Loop of 2.2                 Loop of 2.3
========================================  ==========================  ==========================  ==========================
Cell 301, 100 ns early: slope error and   99 ns, 0.98 to 1.02         up to 25 ns, 0.59 to 0.98;  up to 5.2 ns, 0.98 to 1.03
power after 15 subframes                                              power down to 0.07          (down to 0.54 during the
                                                                                                  pull-in)
Cell 318: slope error from subframe 6,    up to 5.5 ns, 0.96 to 1.09  up to 66 ns, 0.80 to 3.92   up to 9.1 ns, 0.96 to 1.07
power from subframe 6
Noise floor from subframe 3, mean         3,688 to 4,555              75,829 to 166,005           4,189 to 6,451
========================================  ==========================  ==========================  ==========================

Bench
-----

The bench follows the rule bit for bit. ``weak_delay_beside_strong`` and ``weak_held_beside_strong`` run the two inputs, 18 and 12 subframes, and fail on the loop of 2.2 (``make release2-mends-bad``, on the tree without the new patch)::

    BENCH FAIL [617389] weak_delay_beside_strong: weak cell lost or delay missed: ... pilot power down to 3090 over the run against 8789
    BENCH FAIL [415789] weak_held_beside_strong: weak cell disturbed: ... timing slope up to 1018654 against 524288, noise floor up to 273014 against 34000

On 2.3 (``make release2-timing-delay``)::

    cell 301 from subframe 15: pilot power 18089 to 18974, timing slope within 220254 of -6442451 over 3 reports, 0 away from position 1; pilot power down to 9898 over the run
    cell 318 from subframe 4: pilot power 17138 to 17744, timing slope within 60124 of 0, noise floor up to 7740 over 8 reports, 0 away from position 1
    timing slope within 451 of 6442451 over 5 reports from subframe 15, tolerance 50000
    cell 289 from subframe 5: pilot power 124668 to 137451, timing slope within 72098 of 0 over 10 reports

Layout
------

Both levels were laid out again in the main build with the settings of ``flow/release2.tcl`` and ``flow/receiver/release2.tcl``, and signed off there with ``--record``: ``tracker_2`` on the layout of 3e6e303, which later commits leave byte for byte as it is, and ``receiver_2`` at 86f379e. A clean clone of 86f379e rebuilt both levels' DEFs byte for byte. Two changes brought the tracker's area down, and one took a little back:

- synthesis at high effort (671,735 um2 in synthesis and 26,829 cells, against 677,316 um2 for the mend's first RTL at the default effort);
- the repair of the global routes to a setup margin of -0.1 ns in place of 0.3 ns, since the extracted routes read 0.2 to 0.5 ns better than the global ones after repair (460,380 um2 of cells at the route stage);
- the flow's bound of 2.8 ns on ``rst_sys_n`` (below), which added 1,804 um2 and left 55.96%.

The receiver's first layout missed its bound on the released reset to the tracker pins by 0.0014 ns, and its next two missed the SRAMs' slew limit at the fast corner (below). The flow's bound on the tracker's reset and the split of the SRAM nets mended both.

::

    SIGNOFF PASS tracker_2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS receiver_2: 31 passed; not applicable: rebuilt, faults, record
    pass  utilization: 55.96%, target 53% to 56%
    pass  drop/VDD: 0.076% of the supply over both levels, at most 3%
    pass  manifest: release 2.3, 42 files, 570.9 MB, from commit 86f379e47266 with 14 changed files
    pass  antenna: no markers in 31 rules

``make -k checks-2`` failed the clock budget of 2.2 in 19 of its 64 window rows, since the tracker's flops and SRAMs are clocked about 0.1 ns later from its pin. The budget of 2.3 was issued from these trees by the rules of 1.x (*Clocking*, section *Release 2.3*), and every check beside the sign-off then passed. The hand-off ran before the documents were committed, so its manifest counts 14 changed files, all of them documents, scripts of the checks or the record.

=====================================  ======================  ======================
Figure                                 2.2 (run 023)           2.3 (run 024)
=====================================  ======================  ======================
Tracker power                          8.18 mW                 7.84 mW
  sequential, clock, combinational     2.82, 2.17, 3.05        2.82, 2.03, 2.86
Receiver power with its trackers       55.88 mW                54.78 mW
  own logic and SRAMs                  23.15 mW                23.42 mW
Tracker setup slow, hold fast          +0.350, +0.093 ns       +0.597, +0.064 ns
Receiver setup slow, hold fast         +0.188, +0.089 ns       +0.319, +0.074 ns
Flat func setup slow, hold fast        +0.288, +0.089 ns       +0.358, +0.074 ns
Least hop hold, fast                   +0.167 ns               +0.211 ns
Flat insertion, skew, with derates     2.978, 0.591 ns         3.035, 0.604 ns
Tracker cells synthesized              27,376                  26,829
Top's own cells synthesized            25,411                  25,760
Tracker utilization, routed            56.81%                  55.96%
Hold buffers, tracker and top          0.75%, 1.32%            0.71%, 1.46%
IR drop over both levels, VDD, VSS     0.090%, 0.079%          0.076%, 0.082%
Scan chains, tracker and receiver      1,447 and 1,446;        1,453 and 1,453;
                                       2,610 and 2,609         2,616 and 2,615
Mutants, tracker; receiver             27/30, 16/20;           27/30, 16/20;
                                       28/30, 17/20            28/30, 17/20
=====================================  ======================  ======================

The tracker's hold slack at the fast corner fell from +0.093 to +0.064 ns, and the receiver's hold buffers grew from 1.32% to 1.46%, with the SRAM nets' new buffers; both stay within their limits.

What failed on the way
----------------------

- The rule of 4c751d4 failed the bench's ``search`` run in its sign-off, as above, and was replaced.
- A first form of the age-dependent test, one adder with a selected operand, grew synthesis by 2,256 um2. Two comparisons and a selection of their results grew it by 372 um2.
- With the mend's RTL at the old settings the routed tracker held 467,308 um2 of cells (56.33%). At the default effort and a repair margin of -0.45 ns it held 462,971 um2, but the high-effort netlist missed setup at the route stage by 0.131 ns there, on scan-enable paths.
- The receiver's first layout of 2.3 missed setup by 0.0014 ns at the sign-off, on the top's reset into ``u_tracker_1``: the tracker's view asked for its ``rst_sys_n`` 2.07 ns before the clock against 1.74 ns in 2.2, since the placer had strung the reset behind the tracker's test bypass into a chain of 13 small buffers (2.79 ns). A margin of 0.1 ns in the top's repair on the extracted wires did not move it (the repair stopped at +0.022 ns). A tree of the tracker's reset by location, as the top builds its own, made the view ask for 2.60 ns and grew the tracker past 56%, and moving the top's synchronizer and tree root to the trackers' branch lengthened the path (-0.102 ns) and broke shift-mode paths to the link (-0.252 ns). The flow's bound of 2.8 ns on the tracker's reset brought the view to 1.36 ns.
- The receiver's next layouts missed the SRAMs' slew limit of 0.38 ns at the fast corner on the data pins of the upper SRAMs of bank 1 (0.3996 to 0.4028 ns): one buffer drove the same pin of three stacked SRAMs over 520 um. A slew margin of 25% in the top's repair did not move them, and ``set_max_transition`` takes no pins. The ECO stage now gives the farther SRAMs of such nets a buffer of their own (86 nets).

Not checked
-----------

- Channels with a delay spread, which lower the ratio of G to S, were not simulated.
- The mature test of 4 (abs(Re G) + abs(Im G)) >= 7 S is reached between 1.75 and 1.9375 by one bench run only (``weak_delay_beside_strong`` with ``+seed=9``), outside the regression.
- The other rules in the first table ran on copies of the reference model with ``model/loop_draws.py``, and those copies are not kept.
