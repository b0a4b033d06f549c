Release 2.0: the clock-tree plan for power, judged at the tree stage and signed off as a trial
===============================================================================================

Run 019 built the trees of 2.0 as in 1.0. Run 021 plans the tracker's tree for power (*Power*, section *Clock-tree plan*): it splits the signed-off trees of run 019 by where the clock reaches, prices five trees of the placed tracker with the workload's activity before any routing, and carries the best one through routing and the sign-off at both levels as a trial in ``build/release2_trial``. The layouts of release 2.0 stay those of run 019.

.. figure:: ../doc/clock_tree_tracker.svg
   :width: 100%

   The tracker's tree cells in run 019 and in the trial, red where every cycle reaches them, green for the gates and blue behind the gates, each dot's area following the cell's power (``make clock-tree-map-2``).

Where the power went
--------------------

``make power-report`` on the sign-off runs of 019 (``scripts/clock_tree_split.py``): the tracker's tree takes 1.972 mW, of which 1.506 mW in the 87 cells that every cycle reaches (16 of them 16x buffers, 43 of them 8x), 0.175 mW in the 87 gates and 0.291 mW in the 435 cells behind the gates. The top's takes 5.462 mW, of which 4.645 mW in 325 ungated cells (55 of them 16x, 100 of them 8x), 0.358 mW in 175 gates and 0.459 mW in 1,428 cells behind the gates. The gates are mostly shut, so the branches behind them cost little, and the plan aims at the part that they do not cover.

Variants at the tree stage
--------------------------

``make clock-plan-variants`` (``flow/clock_plan.tcl``) on the placed tracker of run 019, with the activity of ``make power-estimate-2``, at 4 threads a variant:

=========================================  ==============  ==========  ================  ==========
Variant                                    Insertion (ns)  Skew (ns)   Tree power (mW)   Total (mW)
=========================================  ==============  ==========  ================  ==========
builder's cells, gates as placed (2.0)     1.23 to 1.43    0.203       2.097             6.726
builder's cells, gates at the centroid     1.26 to 1.48    0.215       1.967             6.596
1x to 4x buffers, gates as placed          1.69 to 1.96    0.269       1.498             6.125
1x to 4x buffers, gates at the centroid    1.68 to 1.91    0.228       1.631             6.259
1x to 8x buffers, gates as placed          1.45 to 1.72    0.267       1.857             6.485
=========================================  ==============  ==========  ================  ==========

The 1x to 4x buffers with the gates where the placer put them went on (``flow/cts_power.tcl``). The same tree tried at the top (``RELEASE2_TRIAL_RECEIVER_CTS=cts_power``) reached 3.61 to 5.54 ns of insertion with 349 ps of slew at a register and 2,069 hold buffers, and with 1x to 8x buffers (a scratch run, not kept) 1.66 to 3.47 ns with 181 ps, so the top keeps the builder's tree.

Estimates with the stage's repair, ``make power-estimate-2-tree``:

================================================  ==========  =====  =============  =====
Tracker, mW                                       Sequential  Clock  Combinational  Total
================================================  ==========  =====  =============  =====
tree stage of 2.0 (run 019)                       1.95        2.10   2.64           6.82
tree stage of the trial                           1.95        1.50   2.65           6.23
routed 2.0, extracted wires (run 019)             1.86        2.01   2.56           6.56
routed trial, extracted wires                     1.86        1.42   2.73           6.15
================================================  ==========  =====  =============  =====

The SRAMs add 0.13 mW to each row.

Trial: tracker
--------------

``make release2-trial-finish-tracker`` at 0e263a2: the tree stage gave setup +0.021 ns slow and hold +0.100 ns fast after repair (2.0: +0.020 and +0.100), global routing 14 edges over adjusted capacity by 16 tracks, all with free tracks, and detailed routing no violation. ``signoff run signoff/tracker_2_tree.toml --record`` at 0e263a2, in 57 minutes at 6 jobs: SIGNOFF PASS, 30 checks passed, the 16 figures recorded in ``runs/signoff.csv``. The frozen check against the tracker of 1.1 keeps outline, pins and pin order with 0 changes, the gate-level runs pass from all ones and three random states, mutants 27 of 30 and 16 of 20 control and coverage 99.6% of lines and 99.5% of branches as in run 019, clock-pin slew at most 59.7 ps at typical, static IR drop 0.022% and 0.025%.

=========================  ===========  ===========  ===========
Figure                     Release 1.2  Run 019      Trial
=========================  ===========  ===========  ===========
power, typical, workload   11.74 mW     7.36 mW      6.90 mW
sequential                 6.07 mW      2.71 mW      2.71 mW
clock tree                 2.73 mW      1.97 mW      1.38 mW
combinational              2.81 mW      2.55 mW      2.68 mW
SRAMs                      0.13 mW      0.13 mW      0.13 mW
internal / switching       7.88 / 3.85  4.29 / 3.07  3.84 / 3.06
clock tree cells           460 + 27     522 + 87     709 + 87
ungated part of the tree   n/a          87, 1.51 mW  107, 0.98 mW
insertion, skew (sign-off) n/a          1.369, 0.131 1.844, 0.273 ns
setup, slow                +0.532 ns    +0.782 ns    +0.800 ns
hold, fast                 +0.069 ns    +0.055 ns    +0.046 ns
hold buffers (route)       262          317          310
=========================  ===========  ===========  ===========

Trial: receiver
---------------

``make release2-trial-finish-receiver`` at 0e263a2 with the top's own tree: 2,173 buffers and inverters and 175 gates (run 019: 1,753 and 175), detailed routing without violation. The sign-off's clock, slack, electrical and power checks (``make release2-trial-signoff-receiver``) passed first. ``signoff run signoff/receiver_2_tree.toml --record`` at b6dbcfa, in 56 minutes at 12 jobs: SIGNOFF PASS, 31 checks passed, the figures recorded in ``runs/signoff.csv``. Its levels check reads the PASS of ``tracker_2_tree``. The frozen check against the routed receiver of 1.2 keeps ports, pins, pin order and outline with 0 changes, the gate-level runs pass from all ones and three random states, mutants 27 of 30 and 17 of 20 control and coverage 98.7% of lines and 95.5% of branches as in run 019, and static IR drop is 0.059% and 0.073%.

=========================  ===========  ===========  ===========
Figure                     Release 1.2  Run 019      Trial
=========================  ===========  ===========  ===========
power with 4 trackers      83.68 mW     52.82 mW     51.08 mW
own logic and SRAMs        36.74 mW     23.37 mW     23.46 mW
sequential                 17.05 mW     6.00 mW      6.02 mW
clock tree                 7.31 mW      5.46 mW      5.59 mW
combinational              4.19 mW      3.72 mW      3.67 mW
SRAMs                      8.19 mW      8.19 mW      8.19 mW
ungated part of the tree   n/a          325, 4.65 mW 360, 4.82 mW
setup, slow, func          +0.038 ns    +0.130 ns    +0.455 ns
hold, fast, func           +0.086 ns    +0.085 ns    +0.082 ns
setup / hold, shift        +1.005 /     +0.733 /     +0.638 /
                           +0.086 ns    +0.085 ns    +0.082 ns
=========================  ===========  ===========  ===========

The trackers save 4 x 0.46 mW and the top's own tree costs 0.13 mW more, since it reaches the tracker pins about 0.17 ns earlier to meet the later trackers. The receiver then draws 51.08 mW, 1.74 mW (3.3%) under run 019.

Flat timing and the clock windows
---------------------------------

``make release2-trial-checks`` (the checks beside the sign-off and the spare check, on the trial's layouts and sign-off runs) passes every check but the clock windows. Flat setup is +0.445 ns slow and hold +0.054 ns fast in ``func`` (run 019: +0.190 and +0.081), shift +0.639 and +0.054 ns, and the least hop hold +0.139 ns fast, from ``u_tracker_3`` to the top (run 019: +0.227 ns). The specification's figures hold: insertion 2.832 ns with derates at the slow corner against 5.1, and skew 0.684 ns with derates slow and 0.391 ns fast against 0.8. Hold buffers are 0.83% and 1.18%, utilization 53.93%, the channels 60.00 um, IR over both levels 0.081% and 0.099%, and the reset fan-out and the four-state runs pass.

The budget of 2.0 fails in 41 rows. At the slow corner the domain still holds it: every sink of ``clk_sys`` lies between 2.261 and 2.697 ns against 2.23 to 2.75, and the spread is 0.436 against 0.52. The partition's own rows fail, as the trees moved: tracker flops 1.418 to 1.697 ns from the tracker pin against 1.24 to 1.48, tracker SRAMs 1.39 against 1.17 to 1.26, tracker pins 0.874 to 0.919 ns against 1.06 to 1.15. At the fast corner the domain's rows fail too: every sink between 0.935 and 1.219 ns against 0.93 to 1.17, insertion 1.219 against 1.17, and spread 0.283 against 0.24. The hop row's clock difference reaches 0.576 ns against 0.55 slow and 0.308 against 0.30 fast, where the hops' hold is +0.711 ns and +0.139 ns at the least. Taking the trial over would need the budget issued again from its trees, as run 019 did.

Also run on the trial
---------------------

- ``make release2-trial-scan-shift``: the tracker's two chains shift through 1,309 flops each, and the receiver's eight through 2,471 and 2,472.
- The spare check (``scripts/checks.mk spares`` with the trial's layouts): 39 and 80 complete groups, a free NOR within 130.0 and 135.9 um, an inverter within 134.5 and 140.2 um, a buffer within 133.0 and 138.8 um and a flop within 130.6 and 138.2 um of every free point, and 16 release bits each with a tie of each polarity within 20 um.
- ``make release2-trial-antenna``: the strict antenna deck finds no marker in 31 rules on the trial's assembled GDS (35 minutes).
- ``signoff run --release`` on both trial configurations at 03d0ad9 (the commands that ``make release-trial`` holds since a5430e5, run at 5 and 10 jobs side by side): SIGNOFF PASS for ``tracker_2_tree`` (31 checks, 61 minutes) and ``receiver_2_tree`` (32 checks, 50 minutes), each recorded figure equal to the record.

Not done
--------

- The trial is not release 2.0: the hand-off and the equivalence proofs were run on the layouts of run 019 and not on the trial's, and the budget of 2.0 was not issued again from the trial's trees. The trial's RTL and synthesized netlists are those of 2.0, byte for byte, so the proofs, which compare synthesized netlists, do not change.
- The top's tree was not planned for power beyond the two trials above: its ungated part (4.8 mW) crosses the die from the south pin, and no variant of the builder's cells was found that meets the domain window.
- The variants were judged by the layout session's estimate, which reads the tracker's power 0.8 mW under the sign-off (*Power*, section *Placement-stage estimate*); the sign-off's own figure of the trial's tree (1.384 mW against 1.972 mW) confirms the saving that the estimate foretold (1.498 mW against 2.097 mW).
