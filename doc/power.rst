Power
=====

Release 2.0 keeps the function, period, outline and pins of release 1.2 and cuts its power at the causes. Power is the sign-off's ``power`` figure: the routed netlist with its extracted parasitics at the typical corner, on the activity of the testbench's workload run (``+test=workload``, 2.27 ms of clk_sys at 8.138 ns). The receiver's figure counts each tracker at the power of its own sign-off run. Glitch power is left out, since the activity comes from a simulation without cell delays, and the SRAMs' power rests on the kit's Liberty tables and on signal probabilities taken as independent, so it is an estimate.

``make power-report`` splits each sign-off run's power by unit and by kind and lists the clock gates and the ungated registers (``scripts/power_report.py``, written to ``build/power``). A cell without a unit in its name counts to the unit that most of its loads belong to.

Release 2.3
-----------

Release 2.3 changes the timing loop's ramp term of release 2.2 (*Releases 2.0 to 2.3*) and synthesizes the tracker at high effort. Its tracker draws 7.84 mW on the workload (sequential 2.82, clock 2.03, combinational 2.86, SRAMs 0.13), 0.34 mW less than that of 2.2, most of it in combinational logic (0.19 mW) and in the clock tree (0.14 mW). The receiver draws 54.78 mW with its four trackers, its own logic and SRAMs 23.42 mW (sequential 6.07, clock 5.22, combinational 3.94, SRAMs 8.19), 0.27 mW more than in 2.2, 0.21 mW of it combinational and 0.10 mW in the clock tree (run 024). Both levels stay under the goals of 2.0, 9.39 and 66.9 mW.

Release 2.2
-----------

Release 2.2 adds the timing loop's coherence test to release 2.1, which mended four faults at the ports (*Releases 2.0 to 2.2*). Its tracker draws 8.18 mW on the same workload (sequential 2.82, clock 2.17, combinational 3.05, SRAMs 0.13), and the receiver 55.88 mW with its four trackers, its own logic and SRAMs 23.15 mW (run 023). Release 2.1 drew 8.04 and 55.38 mW (run 022), 0.68 mW more in the tracker than 2.0 with the timing loop's new registers and logic. The tracker of 2.2 draws 0.14 mW more than that of 2.1: 0.06 mW in the clock tree (584 buffers and 92 gates against 578 and 91) and 0.07 mW in combinational logic. Both levels stay under the goals of 2.0, 9.39 and 66.9 mW. The figures below are those of 2.0 and 1.2.

Release 1.2
-----------

Run 016, tracker of release 1.1 and receiver of release 1.2:

=================  ========  ==========  =====  =============  =====
Level              Total mW  Sequential  Clock  Combinational  SRAMs
=================  ========  ==========  =====  =============  =====
tracker            11.74     6.07        2.73   2.81           0.13
receiver, own      36.74     17.05       7.31   4.19           8.19
receiver, all      83.68
=================  ========  ==========  =====  =============  =====

The receiver's whole figure holds its four trackers at 11.74 mW each. Internal power is 7.88 mW of the tracker's 11.74 and switching power 3.85. Leakage is under 0.02 mW at either level.

By unit, in mW:

==================  =====  ==========  =====  =============
Unit                Total  Sequential  Clock  Combinational
==================  =====  ==========  =====  =============
tracker correlator  3.39   1.93        0.81   0.66
tracker chain port  2.46   1.54        0.40   0.52
tracker canceller   1.87   0.99        0.52   0.22
tracker cell slots  1.37   0.52        0.48   0.37
tracker NCOs        0.90   0.57        0.30   0.03
tracker pilots      0.44   0.32        0.11   0.01
tracker loop        0.34   0.18        0.11   0.05
top buffer          19.52  6.64        2.86   1.83
top sequencer       6.78   4.59        1.63   0.55
top cell search     5.24   3.69        1.54   0.00
top packet link     3.23   2.11        1.12   0.00
==================  =====  ==========  =====  =============

The top's buffer includes its six SRAMs (8.19 mW). Cells that drive only ports or spare cells are left out of the table.

Most of the sequential power is the clock pin of flip-flops that are clocked in every cycle although they hold. A scan flop clocked in every cycle takes 4.5 to 5.5 uW, and one behind a gate that is seldom open takes almost none. In the tracker, 1,044 of 2,581 registers are ungated and take 4.6 of its 6.1 mW of sequential power. 830 of them have an enable that synthesis builds as a hold multiplexer, open in 0.1% to 17% of the workload's cycles. In the top, 2,882 of 9,300 registers are ungated (10.9 mW), 1,790 of them with an enable. The cell search is idle during the workload, and its 692 ungated registers (3.65 mW) never change.

Fixes
-----

Ranked by the saving expected from the report of 1.2 (the register words' power times the share of cycles in which their gate stays shut, less about 2 uW a gate):

====  ======================================================  ===========  ============
Rank  Fix                                                     Level        Expected mW
====  ======================================================  ===========  ============
1     gates on the cell search, idle while cells are tracked  top          3.59
      (6 gates, 683 bits)
2     gates on the buffer's read data, write-back stages and  top          2.73
      issue registers (16 gates, 755 bits)
3     gates on the sequencer, position readout and reorder    top          2.50
      rule (10 gates, 516 bits)
4     the write-back's return bus held at zero between        top          1.8
      words, for the gated power and position words
5     gates on the correlator's operand, term, sum and power  tracker      1.64 each
      registers (5 gates, 375 bits)
6     gates on the NCOs, pilot generator, cell slots, loop    tracker      1.29 each
      filter and chain port control (11, 304 bits)
7     gates on the link parser and framers, both clocks       top          0.89
      (3 gates, 181 bits)
8     gates on the canceller's pipeline words (5, 194 bits)   tracker      0.80 each
9     the hold multiplexers that the gates make redundant     tracker      not estimated
      taken out (1,187 cells fewer)
====  ======================================================  ===========  ============

The tracker's fixes add up to 3.73 mW a tracker, or 14.9 mW at the receiver, against the 2.35 mW a tracker that the 20% goal asks, and the top's to about 11.5 mW. The FFT ingest's gates (1.34 mW) were left out, since their enables come from the FFT port late in the cycle. Every gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with ``scan_en`` as its test enable, so that the chains shift through every gated register. The registers keep their names and their logic, and only their clock changes, so the synthesized netlist of 2.0 can be compared with the RTL of 1.2 with a clock gate standing for the enable of the registers behind it (``make release2-equivalence``). *Release 2.0*, section *Equivalence with release 1.2*, gives what the proofs decided.

Release 2.0
-----------

Tracker, sign-off of run 019 against run 016, in mW:

==================  ===========  ===========
Unit                Release 1.2  Release 2.0
==================  ===========  ===========
correlator          3.39         1.51
chain port          2.46         2.37
canceller           1.87         1.00
cell slots          1.37         1.12
NCOs                0.90         0.15
pilots              0.44         0.10
loop                0.34         0.30
other cells         0.97         0.81
total               11.74        7.36
==================  ===========  ===========

By kind, sequential power fell from 6.07 to 2.71 mW, clock from 2.73 to 1.97 mW and combinational from 2.81 to 2.55 mW, and the SRAMs stay at 0.13 mW. Internal power fell from 7.88 to 4.29 mW and switching power from 3.85 to 3.07 mW. The tracker saves 4.37 mW, against 3.73 mW expected from the gates. The difference is the hold multiplexers that the gates made redundant (1,187 cells fewer after synthesis) and the smaller leaves of the clock tree. 171 registers remain ungated, 148 of them the chain port's data and tag pipeline (1.25 mW), which moves in nearly every cycle. The clock tree holds 522 buffers and inverters and 87 gates (1.2: 460 and 27): the subtrees behind the gates add buffers, while the tree's power falls by 29% because most of its leaves now stand behind gates that are seldom open. The 39 spare groups take 0.074 mW, almost all of it in the clock pins of their gates.

Receiver, own logic and SRAMs, sign-off of run 019 against run 016, in mW:

==================  ===========  ===========
Unit                Release 1.2  Release 2.0
==================  ===========  ===========
buffer and SRAMs    19.52        16.97
sequencer           6.78         1.00
cell search         5.24         0.75
packet link         3.23         2.14
other cells         1.98         2.52
own total           36.74        23.37
with 4 trackers     83.68        52.82
==================  ===========  ===========

By kind, the top's sequential power fell from 17.05 to 6.00 mW, clock from 7.31 to 5.46 mW and combinational from 4.19 to 3.72 mW, and the six SRAMs stay at 8.19 mW, which the workload's reads and writes need. The top saves 13.37 mW, against about 11.5 mW expected. Its clock tree holds 1,753 buffers and inverters and 175 gates (1.2: 1,631 and 60). 752 of its registers remain ungated (4.27 mW): the FFT ingest's, the issue and write-back port words that move in most cycles, the link's receive word and the synchronizers of its malformed-packet count among them. The 80 spare groups take 0.15 mW.

Spare flops
-----------

Each spare group of 2.0 holds a scan flop behind a clock gate of its own whose enable is the flop's own output, and the flop's data is tied low, so one clock after power-up the gate shuts and in functional mode its clock stands still and the flop and the gate's output draw no clock power. Only the gate's clock pin toggles, about 2 uW a group. The gates open for scan shift, so the flops are in the chains and are tested like any other.

Placement-stage estimate
------------------------

``make power-estimate-2`` and ``make power-estimate-1x`` estimate the tracker's power from its placed layout. The bench's workload runs with the placed netlist standing in for every tracker, and the activity of ``u_tracker_0`` over the whole run (278,891 cycles) is set net by net on the placed layout, with wires estimated from the placement and ideal clocks, at the typical corner. ``make power-estimate-2-routed`` applies the same activity to the routed tracker, once with estimated and once with extracted wires. The estimate fails if the workload fails, if fewer than 80% of the nets get activity, or if buffers and inverters do not toggle with their inputs, which catches activity taken from another netlist.

===========================================  ==========  =====  =============  =====  ==========
Tracker, mW                                  Sequential  Clock  Combinational  Total  Sign-off
===========================================  ==========  =====  =============  =====  ==========
1.0 placed, workload of 1.2                  3.97        0.06   2.78           6.94   11.74 (1.2)
2.0 placed (run 019)                         1.95        0.22   2.55           4.86   7.36
2.0 routed, estimated wires                  1.95        2.10   2.72           6.89   7.36
2.0 routed, extracted wires                  1.86        2.01   2.56           6.56   7.36
===========================================  ==========  =====  =============  =====  ==========

The SRAMs add 0.13 mW to each row. The estimate at placement reads 41% under the sign-off on 1.x and 34% under it on 2.0. The clock tree, which does not exist yet at placement, is about 1.9 mW of the difference in 2.0 and 2.7 mW in 1.x, and the placement's wire estimate reads 0.33 mW more switching power than extraction. The rest is sequential. The layout session weighs a flop's clock-pin power by the state conditions of the Liberty groups, and uses the group without a condition only where none holds. The sign-off's timer adds that group as well: with it, the same estimate on the extracted routed tracker of 2.0 came within 0.4% of the sign-off in every kind, and the two readings differ by 0.82 mW of sequential power in 2.0 and 2.25 mW in 1.x. The saving of 2.0 over 1.2 is therefore about 32% by the layout session's reading and 37% by the sign-off's, and both meet the goal. The estimate was written after the layouts of 2.0 had been routed, so the ideas of 2.0 were judged on the sign-off's figures of the routed layouts, not on this estimate.


Clock-tree plan
---------------

The trees of run 019 were built as in 1.0. The plan below looks at where their power goes, judges the ideas on the placed tracker of 2.0 with the workload's activity before any routing, and carries the best one through routing and the sign-off as a trial (run 021). The layouts of the release stay those of run 019 until the trial is taken over (*Release 2.0*).

Where the tree's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-report`` also splits each run's tree into the part that every cycle reaches (from the clock pin to the gates and to the ungated registers), the gates themselves, and the branches behind the gates (``scripts/clock_tree_split.py``, written to ``build/power/RUN/split.txt`` and ``tree.tsv``). Sign-off of run 019, in mW:

===========================  ===================  ===========  ========================
Tree of run 019              Ungated part         Gates        Behind the gates
===========================  ===================  ===========  ========================
tracker: cells, mW, sinks    87, 1.506, 174       87, 0.175    435, 0.291, 2,449
top: cells, mW, sinks        325, 4.645, 772      175, 0.358   1,428, 0.459, 8,635
===========================  ===================  ===========  ========================

The part that every cycle reaches takes 76% of the tracker's tree power and 85% of the top's, although it holds a seventh of the tracker's tree cells. The builder sized it with large cells: 16 of its 87 cells in the tracker are 16x buffers and 43 are 8x, and at the top 55 and 100 of 325. The branches behind the gates cost little, since most gates are open in under 10% of the cycles: the loop filter's 749 registers behind one gate open 0.6% of the time take 0.010 mW in 138 cells. The costliest branches are behind the gates open in about 28% of the cycles (correlator operands, timing phase, canceller lead, chain-port expect), 0.013 to 0.064 mW each.

So the plan aims at the ungated part: its cells' size, where the gates stand, and how many sinks each gate has.

- **Sinks per gate** are set by the RTL's gates (*Fixes*): 48 gates of the function, with 9 to 749 registers each, and the 39 spare gates with one flop each. The layout does not change them.
- **Where the gates stand.** The placer put the function's gates a median 122 um and up to 646 um from the centroid of the registers that they clock, nearer their enable logic. Moving each gate to that centroid and legalizing makes the branches behind it shorter, so the ungated part has to reach further.
- **The tree's cells.** Built from the 1x, 2x and 4x buffers only, the ungated part loses its large cells, at the price of more levels and a later clock.

Judged at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-plan-variants`` builds the tracker's tree on the placed tracker of 2.0 once for each variant (``flow/clock_plan.tcl``, no timing repair, so that only the tree differs). It then prices each tree with the estimate of *Placement-stage estimate*, clocks propagated, at the typical corner. Insertion and skew are the builder's own figures, without derates:

=========================================  ==============  ==========  ================  ==========
Variant (run 021)                          Insertion (ns)  Skew (ns)   Tree power (mW)   Total (mW)
=========================================  ==============  ==========  ================  ==========
builder's cells, gates as placed (2.0)     1.23 to 1.43    0.203       2.097             6.726
builder's cells, gates at the centroid     1.26 to 1.48    0.215       1.967             6.596
1x to 4x buffers, gates as placed          1.69 to 1.96    0.269       1.498             6.125
1x to 4x buffers, gates at the centroid    1.68 to 1.91    0.228       1.631             6.259
1x to 8x buffers, gates as placed          1.45 to 1.72    0.267       1.857             6.485
=========================================  ==============  ==========  ================  ==========

The small cells save 0.60 mW of the tree's 2.10 mW, and moving the gates saves 0.13 mW with the builder's cells but costs 0.13 mW with the small ones, whose ungated part then has further to reach. Allowing 8x buffers gives back most of the saving. The plan therefore takes the 1x to 4x buffers with the gates where the placer put them (``flow/cts_power.tcl``, the tree stage of 2.0 with ``-buf_list``). Its tree is 0.47 ns later and has 0.07 ns more skew, and 709 cells in place of 522.

With the stage's timing repair as well, the same comparison (``make power-estimate-2-tree``) gives 6.824 mW for the tree stage of 2.0 and 6.227 mW for the plan's, 0.597 mW less. On the routed trial with extracted wires the estimate reads 6.148 mW against 6.561 mW for the routed tracker of 2.0, 0.414 mW less: the tree saves 0.586 mW, and 0.175 mW more combinational power takes some of it back. The trial has fewer hold buffers (310 against 317), and the estimate does not say which of the repaired cells draw the rest.

The top's tree was tried the same way on the trial's placed receiver (run 021). With 1x to 4x buffers its insertion reached 3.61 to 5.54 ns, over the specification's 5.1 ns, with 349 ps of slew at a register and 2,069 hold buffers. With 1x to 8x buffers it reached 1.66 to 3.47 ns with 181 ps of slew, far outside the domain window of 2.23 to 2.75 ns. The top's trunk crosses the die, and small cells cannot carry it. The top keeps its builder's tree, which meets the later trackers by reaching their clock pins about 0.17 ns earlier.

The trial, signed off
~~~~~~~~~~~~~~~~~~~~~

``make release2-trial-finish-tracker release2-trial-finish-receiver`` builds 2.0 again in ``build/release2_trial`` with the plan's tree in the tracker; every stage before the tree is that of 2.0 (the placed tracker's DEF is the same). ``signoff/tracker_2_tree.toml`` and ``signoff/receiver_2_tree.toml`` sign it off, and both give SIGNOFF PASS (run 021). The tracker draws 6.90 mW against 7.36 mW in run 019: its tree 1.38 mW against 1.97, its ungated part 0.98 mW in 107 cells against 1.51 mW in 87, and combinational power 2.68 mW against 2.55. The receiver draws 51.08 mW with its four trackers against 52.82 mW: the top's own tree rises from 5.46 to 5.59 mW, and its own logic and SRAMs from 23.37 to 23.46 mW. The trial's trees fail 41 rows of the clock budget of 2.0 (*Clocking*), so the release keeps the trees of run 019 until the budget is issued again from the trial's.

.. figure:: clock_tree_tracker.svg
   :width: 100%

   The tracker's tree cells as signed off in run 019 and in the trial of run 021, red where every cycle reaches them, green for the gates and blue behind the gates, each dot's area following the cell's power (``make clock-tree-map-2``).
