Checks beside the sign-off
==========================

The sign-off judges each level on its own. Eight checks in ``scripts/`` measure what it leaves out: the clock tree across both levels, the receiver timed flat, the share of hold buffers, the tracker's utilization, the channels between the trackers, the static drop summed over the levels, the state of the control outputs after reset, and the reach of the tracker's reset pin, on which the constraints' one exception inside a clock rests. A ninth holds the ECO layouts of releases 1.1 and 1.2 to their spare groups. Each check has a make target in ``scripts/checks.mk`` and exits with a non-zero status when its limit is missed or when it cannot run. A missing input, a report without the expected figure and a tool that stops all count as failures.

Limits
------

=====================  ============================================================  ========================================
Target                 Figure                                                        Limit
=====================  ============================================================  ========================================
``clock-report``       insertion from the ``clk_sys`` pin to any flop or SRAM        5.1 ns at most
                       clock pin, and the spread over the ``clk_sys`` domain         0.8 ns at most
``flat-timing``        setup and hold slack of the flat receiver, and of each of     not negative
                       the five chain hops
``hold-share``         area of hold buffers over the standard-cell area, per level   under 10%
``utilization``        standard cells and macros over the core of the routed         53%, within 2 points either way
                       tracker
``channels``           gap between neighbouring tracker instances                    60 um at most
``ir-share``           the tracker's and the top's worst static drop, added per      3% of the supply
                       rail
``xcheck``             control outputs during and after reset, from an unknown       0 or 1 in every checked cycle
                       start
``reset-fanout``       the pins that the tracker's ``rst_sys_n`` reaches in its      its reset synchronizer's clears and
                       final netlist                                                 test bypass, nothing else
=====================  ============================================================  ========================================

The limits are the specification's, and the clock limits and windows are those of *Clocking*, section *Budget*. The utilization is a target, and its tolerance is explained below.

Running the checks
------------------

Each target runs on its own, for example ``make -f scripts/checks.mk clock-report``, and ``make -f scripts/checks.mk checks`` runs all eight. The inputs are make variables. By default they name the final layouts and partition views that the sign-off reads, and the sign-off's own netlists, extracted parasitics and reports under ``build/signoff``. Any of them can be set on the command line, for example to run a check on a database of an earlier stage:

::

    make -f scripts/checks.mk clock-report CLOCK_FORMS=tracker CHECK_TRACKER_LAYOUT=build/flow/tracker/cts/cts.odb

=========================================  ================================================================
Variable                                   Default
=========================================  ================================================================
``CHECK_TRACKER_LAYOUT``                   ``build/flow/tracker/final/tracker.def``, or any ``.odb`` of
                                           the tracker
``CHECK_RECEIVER_LAYOUT``                  ``build/flow_receiver/final/receiver.def``, or any ``.odb`` of the top
``CHECK_TRACKER_LEF``                      ``build/flow/tracker/final/tracker.lef``, read with a DEF of the top
``CHECK_TRACKER_LIB_slow``, ``_fast``      ``build/flow/tracker/final/tracker_slow.lib`` and ``_fast.lib``
``CHECK_TRACKER_NETLIST``                  ``build/signoff/tracker/layout/final.v``
``CHECK_RECEIVER_NETLIST``                 ``build/signoff/receiver/layout/final.v``
``CHECK_TRACKER_SPEF_slow``, ``_fast``     ``build/signoff/tracker/parasitics/slow_1p08V_125C.spef`` and
                                           ``fast_1p32V_m40C.spef``
``CHECK_RECEIVER_SPEF_slow``, ``_fast``    the same under ``build/signoff/receiver``
``CHECK_TRACKER_REPORT``                   ``build/signoff/tracker/report.json``
``CHECK_RECEIVER_REPORT``                  ``build/signoff/receiver/report.json``
``CLOCK_FORMS``                            ``tracker receiver flat``
``CHECK_CORNERS``, ``CHECK_MODES``         ``slow fast`` and ``func shift``
``CHECK_THREADS``                          3
=========================================  ================================================================

Each session writes its log and its report to ``build/checks``, and the report is printed. The layout checks run in the router's program and ``xcheck`` in the simulator, by the command lines in ``tools/checks.mk``, with at most ``CHECK_THREADS`` threads.

Clock report
------------

``clock-report`` reads a layout with a built clock tree and reports the clock arrival at every flop and SRAM clock pin of ``clk_sys``, in the functional mode, at the slow and the fast corner. It has three forms. The ``tracker`` form reads the tracker alone and gives the insertion from its clock pin. The ``receiver`` form reads the top with the trackers as macros and gives the latency from the ``clk_sys`` pin to each tracker's clock pin and to the top's own flops and SRAMs. The ``flat`` form links both levels' final netlists with their extracted parasitics and gives, for each tracker instance, the top's latency to its clock pin and the insertion inside it to its flops and its SRAMs, with the least, the mean and the largest value.

The report shows each figure beside its window in *Clocking*, section *Budget*, and fails a row that lies outside its window. The flat form also measures each SRAM's lead over the registers that launch its inputs and over those that capture its read data, and each chain hop's late capture against its early launch over all pairs of its port registers, with the derates. It also judges the two limits. The largest arrival and the spread between the earliest and the latest arrival are taken with the constraints' 5% derates, late for the largest and early for the smallest, which is stricter than the budget's figures without derates, and both are printed. A level alone can only be held to these limits for its own sinks, so the ``flat`` form is the one that decides.

A sink whose net is not driven by a buffer or an inverter means that there is no tree. The check then fails with ``no tree`` and reports nothing else.

It leaves out the falling clock edge, the clock gates' own clock pins and ``clk_nav``. The level forms read the sign-off's extracted parasitics of their level where the make variables name them, and otherwise estimate the wires from the placement, with the platform's one set of wire values. In the ``flat`` form the time at a tracker's clock pin is the timer's arrival at that pin of the hierarchy.

Clock note
----------

``clock-note`` writes the table of *Clocking*, section *Clock note*, from the flat clock reports at both corners and the hold-buffer shares, with the run and commit that ``CLOCK_NOTE_RUN`` and the checkout give, into ``build/checks/clock_note.rst``. It fails if a report is missing, lacks a row or reports a failure. ``doc/clock_note.rst`` is that file from the recorded run.

Worst paths
-----------

``worst-paths`` reads each level's sign-off layout and extracted parasitics, the top with the tracker's views, and lists the ten worst setup paths at the slow corner and the ten worst hold paths at the fast corner in ``func`` mode, one path an endpoint. Each line gives the slack, the launch and capture clock arrivals, the wire delay, the cell count, the distance from start to end, the units crossed and a class of what limits the path: a port budget, SRAM clock-to-output, SRAM input setup or hold, the partition edge, the clock arrival (launch more than 0.3 ns after capture for setup, capture more than 0.2 ns after launch for hold), a wire across the column (over 800 um from start to end), or logic depth and short paths otherwise. The classes are a first reading of each path, not a proof. The check fails if the worst slack is negative.

Flat timing
-----------

``flat-timing`` times the whole receiver across both levels. It reads the tracker's and the top's final netlists, links the top with its four tracker instances, reads the top's extracted parasitics and the tracker's once for each instance at its hierarchical path, and reads ``constraints/receiver.sdc`` in the mode that ``SIGNOFF_MODE`` names, with the clock tree as built. It runs once for each mode (``func`` and ``shift``) and each corner (slow and fast). Each run reports the worst and the total negative slack for setup and for hold, and the worst setup and hold path of each chain hop, with its start and end: the paths through the ``res_in`` pins of ``u_tracker_0`` to ``u_tracker_3`` for the first four hops, and through the ``res_out`` pins of ``u_tracker_3`` for the hop back to the top. A hop without a timed path fails in ``func`` and is noted in ``shift``, where the scan multiplexers may block it.

The top's constraints alone are read, as the flat receiver has no others. Their bound on the reset at the trackers' ``rst_sys_n`` pins names pins of the hierarchy, at which no path ends in the flat design, so the timer warns and the reset is timed into each tracker's synchronizer instead (*Constraints*, section *Reset release at the tracker pins*). The SRAM's fast view is at -55 C and the cells' at -40 C, as the platform has them.

Each run notes how many drivers have no parasitics. On the layouts of run 014 there are 16 in both modes and at both corners, all of them input ports of the top: ``smp_data[0]`` to ``smp_data[7]`` and ``smp_data[16]`` to ``smp_data[23]``. The cell search takes only the eight most significant bits of I and Q, so these ports drive no pin. In the top's DEF each of their nets holds the pin alone, with no wire, and the extraction writes no net for them, so there are no parasitics to read. The sign-off's structure check allows the same 16 as unread inputs in ``signoff/receiver.toml``. No path starts at them, so they change no figure of the check. The names are those that ``report_parasitic_annotation -report_unannotated`` gives on the flat design. The note gives the count alone, so a different count is the sign that a driver with a load has lost its parasitics.

Hold-buffer share
-----------------

``hold-share`` counts, for each level, the cells that the hold repair inserted, which it names ``hold`` followed by a number, and divides their area by the area of all standard cells without fill, decap and taps. The limit is under 10% per level. Hold repair follows the clock tree, so a layout without a tree fails with ``no tree`` rather than reporting a share of zero.

It leaves out delay cells that another step inserts under another name, and it cannot tell whether a cell so named was later resized into something else.

Partition utilization
---------------------

``utilization`` divides the area of the tracker's standard cells, without fill, decap and taps, plus its two SRAMs, by its core area. It also requires the layout to be routed, since the target is that of the routed partition.

The target of 53% is the figure from which the tracker's outline was derived (*Tracker floorplan*, section *Outline*). It is a target, not a ceiling, so the check fails on either side of a band of 2 points. Two points of the core are about 27,900 um2, some 6% of the standard-cell area expected after routing, which is more than the 4% allowed there for the clock tree and hold buffers. A routed tracker outside the band means that the growth figures behind the outline were wrong by more than that allowance, and the outline is to be derived again: below the band the four partitions waste die area at the top, and above it the routing margin that the target leaves is used up.

Channels
--------

``channels`` finds the tracker instances of the top by their master, takes the placed outline of each, and measures the gap between every pair that face each other with no third tracker between them. Each gap must be 60 um at most. It fails if the top holds other than four trackers, if two of them overlap, or if a tracker faces no other.

It measures outlines only. Halos, blockages and the 30 um between the tracker block and the top's column, which is not a channel between partitions, are not judged.

IR-drop share
-------------

``ir-share`` reads both levels' sign-off reports, takes each rail's worst static drop from the items of the check ``ir`` and checks that the tracker's and the top's drop on the same rail add up to 3% of the supply at most. It fails if a report is missing, belongs to the other level, has no figure ``ir_drop_pct``, has a rail item without a value, or if the levels' rails differ, and it checks that the worst rail equals the figure.

The sum is an upper bound, since the tracker's worst cell need not lie under the top's worst point. Each level's own share of 1.5% is judged by the sign-off.

Reset check
-----------

``xcheck`` simulates the receiver's RTL in four states from an unknown start, with the kit's cell and SRAM models, in four scenarios: both resets asserted from an unknown value and released with ``rst_sys_n`` first, the same with ``rst_nav_n`` first, ``rst_sys_n`` alone for 32 cycles in the middle of a running pass, and ``rst_nav_n`` alone for 32 cycles while the FFT streams. Both clocks run and ``link_tx_ready`` is high. Throughout each scenario the bench checks in the middle of each cycle of its clock that ``fft_ready``, ``link_rx_ready``, ``link_tx_valid`` and ``scan_out`` are 0 or 1, and that ``link_tx_data`` is known whenever ``link_tx_valid`` is high. Each scenario reports its own result, and the check fails if any of them does (*Verification*, section *Four-state reset run*).

RTL simulation is optimistic about unknowns: an ``if`` on an unknown condition takes one branch and gives a known value where gates might not. The check therefore does not replace a simulation of the netlist from an unknown start. Reset pulses shorter than 32 cycles, a reset during a cell exchange or a report, and traffic on the sample stream are not covered.

Reset fan-out
-------------

``reset-fanout`` reads the tracker's final netlist and follows ``rst_sys_n`` through buffers and inverters to every pin it reaches, antenna diodes aside. It passes only when each of those pins is an asynchronous clear of the reset synchronizer's flops or the input of its test bypass. The constraints' hold false path to the trackers' ``rst_sys_n`` pins rests on this (*Constraints*). It fails when the module is missing or the port reaches no pin. It does not check that every allowed pin is reached.

Spare groups
------------

``spares`` holds the ECO layouts of release 1.1 (*Release 1.1*) to their spare groups. For each level it reads the final DEF, gathers the cells named ``spare_N_KIND`` by group, and passes only when every group holds each kind of the spare list on its own cell and at least one tie-low cell, every signal input of the group is on a net driven by one of the group's tie-low cells, every output but the ties' is open, and a group's centre lies within 150 um of every free point of the core, on a 10 um grid of points that lie in a row and outside macros, partitions and hard blockages. At the top it also passes only when each of the 16 release bits has two tie cells of opposite polarity within 20 um of each other, one of them driving the bit and the other open. It reports the groups' count, area and the distance from each to the nearest other. ``make checks-eco`` runs it beside every check above, on the ECO layouts and their sign-off runs, with the windows and limits of release 1.0.

On the layout of release 1.2 it reads the list of spare cells that the metal stage took (``spares_used.txt`` in the stage's folder). Those cells leave the tied and open checks and the count, and each must drive a load and have no input left on a spare tie-low cell, or ``used`` fails. The reach against 150 um is that of the groups' centres, and for each kind that the change took the check also gives the distance from every free point to the nearest group that still holds one, without a limit. ``make checks-metal`` runs every check above on the layout of 1.2. Its bad input lists a spare NOR that no change connected.

Bad inputs
----------

``make -f scripts/checks.mk checks-bad`` runs each check on an input that breaks it, kept in ``tests/cases/checks``, and passes only if every check fails with the expected finding.

=================  ==========================  ==========================================  =============================================
Check              File                        Bad input                                   Finding
=================  ==========================  ==========================================  =============================================
``clock-report``   ``clock_bad.def``           one flop behind a chain of 60 buffers       insertion 6.860 ns and skew 6.785 ns, with
                                                                                           derates
``clock-report``   ``clock_bad.def``           the same flops against the budget's         ``window flops``: 0.079 to 6.534 ns against
                                               windows                                     1.13 to 1.38 ns
``worst-paths``    ``worst_paths_bad.sdc``     the placed tracker asked for a 2 ns clock   negative setup slack
``flat-timing``    ``flat_tracker.v``,         trackers whose chain output passes 20       setup slack -4.962 ns on each hop from
                   ``flat_receiver.v``         delay cells                                 ``u_tracker_0`` on
``hold-share``     ``hold_bad.def``            delay cells named as the hold repair        22.93% of the standard-cell area
                                               names them, on every data input
``utilization``    ``utilization_bad.def``     a routed tracker core with two flops        0.09%
``channels``       ``channels_bad.def``        ``u_tracker_3`` 80 um from ``u_tracker_2``  80.00 um between ``u_tracker_2`` and
                                                                                           ``u_tracker_3``
``ir-share``       ``ir_tracker.json``,        1.62% and 1.45% on VDD                      3.070% on VDD
                   ``ir_receiver.json``
``xcheck``         ``xcheck_force.sv``         ``link_tx_valid`` forced unknown after      ``link_tx_valid is x`` in each of the four
                                               reset                                       scenarios
``reset-fanout``   ``reset_fanout_bad.v``      ``rst_sys_n`` also driving a datapath       ``rst_sys_n reaches u_datapath``
                                               register's data input
``spares``         ``spares_bad.tcl``          spare groups on the placed tracker with an  ``tied``: ``spare_0_inv/A``; ``open``:
                                               input untied, an output on a tie net and    ``spare_1_buf/X``; ``complete``:
                                               a group without its multiplexer             ``spare_2_mux`` missing
=================  ==========================  ==========================================  =============================================

A layout without a clock tree, such as the placed tracker, makes ``clock-report`` and ``hold-share`` fail with ``no tree``.

Antenna check on the assembled GDS
----------------------------------

The tracker's abstract carries no antenna values, so neither the router's antenna repair at the top nor the sign-off's antenna check sees a net that crosses a tracker's edge. The flow places an ``sg13g2_antennanp`` beside each tracker input, on both sides of the edge, and beside each top gate that a tracker drives. ``make antenna-receiver``, in ``scripts/antenna.mk``, checks the result in the assembled receiver GDS, trackers and SRAMs included, with a stricter copy of the kit's KLayout antenna deck run in batch.

The kit's deck takes a gate as protected once a diode joins its net on any layer, and then allows a ratio of 20,000. A net whose driver or diode is joined only through a higher metal therefore passes, although the lower metal has already charged the gate. The strict copy is written at run time from the kit's ``antenna.drc`` into the output folder by a ``sed`` edit, and the target fails if the edit no longer applies. It counts a layer's ratio only while no diode is joined on that layer or below, and it holds every gate to the unprotected limits, 200 for the cumulative metal ratio (Ant.b) and 20 for vias (Ant.d). Any source or drain area above 0.16 um2 counts as a diode, a driver's included. The protected rules Ant.e and Ant.f therefore never report.

Any marker of any rule fails the check. The sign-off's notes on closing (section *ihp-sg13g2*) let a ratio up to 220 stand. Markers in that band still fail, but they are counted in a column of their own, so that each can be decided and recorded. The report gives per rule the markers, those up to 220 and the largest ratio, then each gate shape with a marker at its centre, in the coordinates of the cell that holds the marker. A marker in the ``tracker`` cell stands for all four instances. A net that crosses a tracker's edge is reported in the top cell, even for a gate inside the tracker.

The check also fails when the GDS cannot be read, when its top holds no drawn tracker or SRAM, when KLayout stops, logs an error or runs past the time-out, when its log shows no polygons or ends before the last rule, and when the report is missing, unreadable, lacks one of the deck's 31 rules or has no limit in the text of Ant.b_Metal1.

=======================  =====================================================  ================================
Variable                 Meaning                                                Default
=======================  =====================================================  ================================
``ANTENNA_GDS``          GDS to check                                           ``build/flow_receiver/final/
                                                                                receiver.gds``
``ANTENNA_TOP``          its top cell                                           ``receiver``
``ANTENNA_CELLS``        cells that must be drawn inside the top                ``tracker`` and the SRAM
``ANTENNA``              output folder                                          ``build/antenna``
``ANTENNA_THREADS``      KLayout's threads                                      2
``ANTENNA_TIMEOUT``      time-out of the deck                                   3 h
``ANTENNA_STANDING``     upper end of the band that is counted apart            220
=======================  =====================================================  ================================

On the GDS of run 013 (receiver at b49a45a, check at 13da11d) the strict deck reports no marker:

============================  ==========  ===============================================
Figure                        Value       Note
============================  ==========  ===============================================
markers, all 31 rules         0
largest strict ratio          199.5       top gate in the top's column, at (3278.2,
                                          1206.9) um
largest inside a tracker      197.9       at (1226.2, 739.7) um in the tracker
gate shapes at 150 or more    272
run time                      14 min      one core busy, although two threads were given
peak memory                   3.2 GB
============================  ==========  ===============================================

The deck reports only gates over its limit, so the largest ratios come from a copy of the strict deck with the metal limit lowered to 50. A second probe emptied the diode cell in a copy of the same GDS. The strict deck then marked 56 gate shapes, with ratios from 331 to 9,193, all in the top cell: 54 in the top's column, mostly on nets that reach TopMetal1, and 2 on an input of ``u_tracker_0`` 13 um inside its upper edge, at (2615.4, 1128.3) um, with a ratio of 408. Both probes were run by hand at 4be0a68 and are not make targets.

The check names gates by position, not by net, and it reads the GDS as streamed, so a difference between the GDS and the routed database is outside its reach.

TopMetal2 space beside wide straps
----------------------------------

The kit's rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run side by side for more than 50.0 um. The kit's KLayout deck measures it as a separation between TopMetal2 and the part of TopMetal2 that is over 5 um wide. It reports a line beside a wide part only where that line is not itself over 5 um wide, so the rule reports no pair of two lines that are both over 5 um wide. Two straps 8 um wide and 4 um apart over 100 um pass it, while a line 2 um wide 3 um beside an 8 um strap over 60 um is reported. The sign-off runs that deck, so it cannot see the rule between two wide straps either.

``scripts/top_metal2_space.drc`` checks the rule instead. It takes the edges of the parts over 5 um wide and holds each of them to every TopMetal2 edge by a projected separation, so that the run is counted along the wide part alone, and it reports each gap as one polygon. The receiver's sign-off configuration runs it as a deck of its own, with items ``own/top_metal2_space/TM2.bR``, and ``make top-metal2-space`` runs it alone on ``TOP_METAL2_GDS`` with top cell ``TOP_METAL2_TOP``. Any marker fails, as does a deck that stops, logs an error or leaves no report, and a report without the rule.

``make top-metal2-space-bad`` runs it on seven pairs of lines that ``tests/cases/checks/top_metal2_space.py`` writes, and passes only when each of the three forbidden pairs has one marker and the four allowed pairs have none, so that the check on that GDS fails:

=====================================  ==========  ====================
Pair                                   Markers     TM2.bR
=====================================  ==========  ====================
8 and 8 um wide, 4 um apart, 100 um    1           forbidden
8 and 2 um wide, 3 um apart, 60 um     1           forbidden
8 and 8 um wide, 5 um apart, 100 um    0           allowed
8 and 8 um wide, 4 um apart, 50 um     0           allowed
5 and 4 um wide, 4 um apart, 100 um    0           allowed
2 um line ending in an 8 um block of   0           allowed
20 um, 3 um under a 2 um line
the same with a block of 60 um         1           forbidden
=====================================  ==========  ====================

The kit's deck checks M1.e, M1.f, Mn.e and Mn.f, the wide-line spacing rules of Metal1 to Metal5, by the same separation, so they too report no pair of two lines that are both wider than the rule's width. On Metal1 to Metal5 only such a pair of two wide lines is unchecked. A plain space check of the same widths and runs, kept where a pair touches a wide part, marked 1,740 places for M1.e, 1 for M2.e, 236 for M3.e and 21 for M5.e on the receiver's GDS before the straps above the trackers were mended. Of these, 497 lie inside the kit's SRAM (all 236 of M3.e) and two inside its standard cells. The nine M5.e places read were gaps of 0.22 um, and the one drawn out lies between a 0.2 um wire and a via pad, where the run beside the wide pad is under 1 um. That form counts the run along the whole pair, so its count says nothing about the rules. The router keeps the technology LEF's spacing table, which holds the same widths and runs. The probe was run by hand and is not a make target.

``make antenna-bad`` generates a bad input with ``tests/cases/checks/antenna_bad.py`` from the kit's cell GDS and requires the check to fail on it with the expected finding. It holds four ``sg13g2_inv_1`` whose input A takes a Metal2 wire. Two have no diode, with ratios of 600 and 210. The third has a ratio of 400 and a diode joined only through Metal3, which the kit's own deck passes. The fourth has a ratio of 600 and a diode on Metal1, and must not be marked. The check reports 6 gate shapes with markers, 2 of them up to 220.
