Clocking
========

``clk_sys`` (122.88 MHz, four times the LTE sample rate) comes from the SoC PLL and clocks everything but the outer side of the packet link. ``clk_nav`` (100 MHz) is asynchronous to it and clocks only the navigation side of ``packet_link``. In scan shift both run at 25 MHz.

=========  =========  ===============  ==============  =========================================
Clock      Port       ``func``         ``shift``       Sinks
=========  =========  ===============  ==============  =========================================
clk_sys    clk_sys    8.138 ns         40 ns           the trackers and the top but the link's outer side
clk_nav    clk_nav    10 ns            40 ns           ``packet_link``, navigation side
=========  =========  ===============  ==============  =========================================

Distribution
------------

``clk_sys`` enters on the south edge beside the RF synthesizer's keep-out, far from the western trackers. A top-level trunk runs north in the top's column to the central channel and west along it. Taps from the trunk reach the four tracker clock pins, which lie on each tracker's north edge and so face the central channel, and are balanced to one latency. Inside each tracker a tree of its own reaches its flops and its two grid SRAMs. ``clk_nav`` has a small tree of its own in the north band.

Budget
------

The budget is issued from the trees as they are built, rather than the trees being stretched to the first plan's windows. The first plan put every sink 0.6 to 0.8 ns later than the built trees deliver (run 013). Meeting it would take about 0.7 ns of delay cells in the top's trunk ahead of the tracker taps, which adds power, buffers and on-chip variation to every path and buys no margin: the worst setup paths are limited by SRAM access, logic depth and wire, and every chain hop meets hold in flat timing with the trees as built.

Every window is timed flat from the ``clk_sys`` pin without derates, at the slow and the fast corner, and a tracker's own windows count from its clock pin. The SRAM clock pins are sinks of the domain like the flops, so the domain window and the spread cover them.

=================================================  ==============  ==============  ==================================
Sinks                                              Slow (ns)       Fast (ns)       Run 014, slow and fast (ns)
=================================================  ==============  ==============  ==================================
Tracker clock pins, four                           1.17 to 1.27    0.46 to 0.52    1.216 to 1.225, 0.486 to 0.492
Tracker flops, from the tracker pin                1.13 to 1.38    0.47 to 0.60    1.172 to 1.340, 0.497 to 0.571
Tracker SRAM clock pins, from the tracker pin      1.06 to 1.14    0.43 to 0.49    1.095 to 1.099, 0.459 to 0.463
Top flops                                          2.44 to 2.77    0.99 to 1.15    2.486 to 2.721, 1.014 to 1.126
Top SRAM clock pins                                2.34 to 2.50    0.94 to 1.02    2.388 to 2.453, 0.969 to 0.996
Every sink of ``clk_sys``                          2.23 to 2.77    0.89 to 1.15    2.311 to 2.721, 0.947 to 1.126
Spread over the domain                             0.54 at most    0.26 at most    0.410, 0.178
Insertion, pin to any sink                         2.77 at most    1.15 at most    2.721, 1.126
SRAM lead over the registers around it             0.00 to 0.30    0.00 to 0.15    0.072 to 0.217, 0.042 to 0.094
Chain hop, late capture against early launch,      0.55 at most    0.30 at most    0.501, 0.215
with derates
=================================================  ==============  ==============  ==================================

Each window of a single kind of sink is the span of the trees of run 014, the layouts that are signed off, with 0.04 ns to either side at the slow corner and 0.025 ns at the fast corner, rounded outwards to 0.01 ns, so that a later tree that moves by that much is still inside and one that moves further is caught. Two edges give way to the skew bound below: the lower edge of the tracker SRAMs' window (0.035 ns below the measured figure) and the lower edge of the domain window. The windows add up: a tracker flop lies between 1.17 + 1.13 = 2.30 ns and 1.27 + 1.38 = 2.65 ns and a tracker SRAM between 2.23 and 2.41 ns, all inside the domain window, so a tracker that meets its own windows in each of the four places meets the domain window too. The first issue of this budget was taken from the trees of run 013, which the receiver's floorplan of run 014 moved 0.2 to 0.3 ns later (*Receiver floorplan*); the windows were taken again from run 014 by the same rules.

The domain window bounds the skew. With the sign-off's derates of 5% on each side, a window from E to L gives at most (L - E) + 0.05 (E + L): 0.54 + 0.250 = 0.790 ns at the slow corner and 0.26 + 0.102 = 0.362 ns at the fast corner, both under the specification's limit of 0.8 ns. The insertion is the domain window's upper edge, 2.77 ns, far under the limit of 5.1 ns (2.91 ns with the derates).

Each SRAM is clocked ahead of every register that launches its address, data and enables and of every register that captures its read data, by 0 to 0.30 ns at the slow corner and 0 to 0.15 ns at the fast corner, without derates. A lead adds to the read path's setup, which binds the top since the access takes 6.8 ns of the 8.138 ns cycle at the slow corner, and to the hold of the SRAM's inputs. It takes the same amount from the setup of the SRAM's inputs and from the hold of its read data, which has the SRAM's clock-to-output of at least 2.35 ns at the fast corner against it. The sign-off's derates of 5% take up to 0.05 (S + R) from a lead, where S and R are the two clock arrivals: about 0.25 ns at the slow corner and 0.10 ns at the fast corner. With them a small lead can turn into a lag, so the read path's setup is judged by the sign-off's own timing, and the SRAM inputs' hold is repaired with the flow's margin of 0.1 ns like any other path.

A chain hop's hold depends on how much later its capture registers are clocked than its launch registers, with the derates. The ports' minimum delays cover 0.30 ns (section *Hops and hold*), and the budget holds the hops to that at the fast corner, where hold binds. At the slow corner the hops may differ by up to 0.55 ns, which the tracker's own sign-off does not cover: there the hops rest on flat timing, which gave the least hop hold as 0.616 ns at the slow corner and 0.182 ns at the fast corner (run 014). The windows alone would allow more than either figure (0.34 ns at the fast corner between the extremes of two trackers' flop windows), so the hop and lead rows are measured, not derived. The chain and the scan chains are the only registered paths between the partitions and the top: configuration and measurements travel as control words on the chain.

Each instance has the same budget. ``make -f scripts/checks.mk clock-report`` times the flat design at both corners and fails if any sink lies outside its window, if any SRAM's lead over the registers that launch its inputs or capture its read data lies outside the lead row, or if any hop's late capture against early launch, over every pair of its port registers, exceeds the hop row. The clock note below gives the measured figures of each instance.

Release 2.0
~~~~~~~~~~~

The gates of release 2.0 put a cell into the tree in front of most registers, and the trees of 2.0 were built anew. Inside the tracker the flops and SRAMs are clocked up to 0.07 ns later than the windows of 1.x allow at the slow corner, while the top's trunk reaches the tracker pins at 1.08 to 1.10 ns, under the 1.17 ns of 1.x, so a tracker flop is clocked at 2.36 to 2.52 ns from the ``clk_sys`` pin, inside the domain window of 1.x. The top's flops and SRAMs start up to 0.01 ns before their windows of 1.x. The budget of 2.0 is issued from the trees of run 019 by the rules above. The lower edges of the tracker pins' and SRAMs' windows give way to the domain window, by 0.022 and 0.023 ns at the slow corner and by 0.020 and 0.012 ns at the fast corner. The lead of the SRAMs' read data reaches 0.302 ns at the slow corner, which the read path's setup in the sign-off covers, and its row is widened to 0.35 ns. The hop rows are those of 1.x. The layouts of 2.0 are judged against this budget (``CLOCK_BUDGET=2.0``, ``make checks-2`` at 604dbee), and the layouts of 1.x keep theirs.

=================================================  ==============  ==============  ==================================
Sinks, release 2.0                                 Slow (ns)       Fast (ns)       Run 019, slow and fast (ns)
=================================================  ==============  ==============  ==================================
Tracker clock pins, four                           1.06 to 1.15    0.46 to 0.52    1.082 to 1.104, 0.480 to 0.486
Tracker flops, from the tracker pin                1.24 to 1.48    0.51 to 0.62    1.282 to 1.432, 0.535 to 0.587
Tracker SRAM clock pins, from the tracker pin      1.17 to 1.26    0.47 to 0.52    1.192 to 1.211, 0.482 to 0.490
Top flops                                          2.39 to 2.75    1.00 to 1.17    2.430 to 2.702, 1.032 to 1.140
Top SRAM clock pins                                2.29 to 2.45    0.95 to 1.04    2.338 to 2.401, 0.983 to 1.009
Every sink of ``clk_sys``                          2.23 to 2.75    0.93 to 1.17    2.275 to 2.702, 0.962 to 1.140
Spread over the domain                             0.52 at most    0.24 at most    0.427, 0.178
Insertion, pin to any sink                         2.75 at most    1.17 at most    2.702, 1.140
SRAM lead over the registers around it             0.00 to 0.35    0.00 to 0.15    0.119 to 0.302, 0.046 to 0.126
Chain hop, late capture against early launch,      0.55 at most    0.30 at most    0.449, 0.151
with derates
=================================================  ==============  ==============  ==================================

The tracker's own windows of flops and SRAMs cover both the tracker timed alone and the four instances in the flat design. With the derates, the domain window bounds the skew at (2.75 - 2.23) + 0.05 (2.23 + 2.75) = 0.769 ns at the slow corner and 0.345 ns at the fast corner, under the specification's limit of 0.8 ns, and the windows add up as in 1.x: a tracker flop lies between 2.30 and 2.63 ns and a tracker SRAM between 2.23 and 2.41 ns at the slow corner.

The clock-tree plan's trial (*Power*, section *Clock-tree plan*; run 021) builds the tracker's tree from 1x to 4x buffers, and the tracker's flops are then clocked 1.42 to 1.70 ns after its pin at the slow corner, later than the tracker's window of 2.0. The top's tree meets them by reaching the tracker pins at 0.87 to 0.92 ns, earlier than the pins' window, so that at the slow corner every sink of the domain still lies between 2.26 and 2.70 ns, inside the domain window, with the spread, insertion and lead rows held. At the fast corner the domain reaches 0.935 to 1.219 ns, and its sinks', insertion and spread rows fail (1.17 and 0.24 ns), while the specification's skew holds at 0.391 ns with derates. ``make release2-trial-checks`` judges the trial against the budget of 2.0, and 41 of its window rows fail (run 021); taking the trial over would issue the budget again from its trees by the rules above.

Release 2.1
~~~~~~~~~~~

The trees of release 2.1 were built anew with the tracker's new registers. The top's trunk now reaches the tracker pins at 0.93 to 0.96 ns at the slow corner, earlier than the pins' window of 2.0, and the top's flops and SRAMs start up to 0.10 ns before their windows of 2.0, while the domain's insertion, spread and skew stay within the specification's limits. The budget of 2.1 is issued from the trees of run 022 by the rules above. The domain window's lower edge gives way to the skew bound, by 0.021 ns at the slow corner, and so do the lower edges of the tracker pins' and SRAMs' windows, so that the windows still add up: (2.61 - 2.05) + 0.05 (2.05 + 2.61) = 0.793 ns at the slow corner and 0.379 ns at the fast corner. The SRAM lead and hop rows are those of 1.x. ``make checks-2`` judges the layouts of 2.1 against this budget (``CLOCK_BUDGET=2.1``), and every one of its 76 rows holds.

=================================================  ==============  ==============  ==================================
Sinks, release 2.1                                 Slow (ns)       Fast (ns)       Run 022, slow and fast (ns)
=================================================  ==============  ==============  ==================================
Tracker clock pins, four                           0.92 to 1.00    0.40 to 0.47    0.926 to 0.956, 0.405 to 0.438
Tracker flops, from the tracker pin                1.18 to 1.46    0.49 to 0.63    1.222 to 1.419, 0.519 to 0.597
Tracker SRAM clock pins, from the tracker pin      1.13 to 1.21    0.45 to 0.52    1.139 to 1.169, 0.477 to 0.488
Top flops                                          2.28 to 2.61    0.94 to 1.13    2.323 to 2.568, 0.972 to 1.098
Top SRAM clock pins                                2.14 to 2.37    0.91 to 1.03    2.188 to 2.329, 0.938 to 1.003
Every sink of ``clk_sys``                          2.05 to 2.61    0.85 to 1.13    2.071 to 2.568, 0.882 to 1.098
Spread over the domain                             0.56 at most    0.28 at most    0.497, 0.216
Insertion, pin to any sink                         2.61 at most    1.13 at most    2.568, 1.098
SRAM lead over the registers around it             0.00 to 0.30    0.00 to 0.15    0.010 to 0.237, 0.002 to 0.102
Chain hop, late capture against early launch,      0.55 at most    0.30 at most    0.496, 0.211
with derates
=================================================  ==============  ==============  ==================================

The tracker's rows cover the tracker timed alone and its four instances in the flat design.

Release 2.2
~~~~~~~~~~~

The trees of release 2.2 were built anew with the timing loop's new registers, and the whole domain is clocked later than in 2.1. At the slow corner the tracker's flops are reached 1.37 to 1.54 ns after its pin, 0.12 to 0.15 ns later than in 2.1, and the top's trunk reaches the tracker pins at 1.16 to 1.18 ns, 0.23 ns later, with the top's flops and SRAMs following. The insertion grows to 2.836 ns (2.978 ns with the derates), far under the specification's 5.1 ns, and the skew with the derates falls to 0.591 ns. The budget of 2.2 is issued from the trees of run 023 by the rules above. The domain window needs no give-way for the skew bound: (2.88 - 2.36) + 0.05 (2.36 + 2.88) = 0.782 ns at the slow corner and 0.362 ns at the fast corner. The lower edges of the tracker pins' and SRAMs' windows give way so that the windows still add up, by 0.02 and 0.03 ns at the slow corner and by 0.01 and 0.02 ns at the fast corner. The SRAM lead and hop rows are those of 1.x. ``make checks-2`` judges the layouts of 2.2 against this budget (``CLOCK_BUDGET=2.2``), and every one of its 76 rows holds. The budget of 2.1 fails on these trees in 48 of its rows.

=================================================  ==============  ==============  ==================================
Sinks, release 2.2                                 Slow (ns)       Fast (ns)       Run 023, slow and fast (ns)
=================================================  ==============  ==============  ==================================
Tracker clock pins, four                           1.13 to 1.23    0.48 to 0.54    1.157 to 1.182, 0.496 to 0.508
Tracker flops, from the tracker pin                1.32 to 1.58    0.54 to 0.68    1.367 to 1.536, 0.573 to 0.652
Tracker SRAM clock pins, from the tracker pin      1.23 to 1.32    0.51 to 0.57    1.247 to 1.279, 0.523 to 0.536
Top flops                                          2.59 to 2.88    1.08 to 1.24    2.635 to 2.836, 1.106 to 1.210
Top SRAM clock pins                                2.47 to 2.66    1.05 to 1.15    2.512 to 2.618, 1.075 to 1.120
Every sink of ``clk_sys``                          2.36 to 2.88    0.99 to 1.24    2.405 to 2.836, 1.020 to 1.210
Spread over the domain                             0.52 at most    0.25 at most    0.432, 0.190
Insertion, pin to any sink                         2.88 at most    1.24 at most    2.836, 1.210
SRAM lead over the registers around it             0.00 to 0.30    0.00 to 0.15    0.083 to 0.250, 0.040 to 0.110
Chain hop, late capture against early launch,      0.55 at most    0.30 at most    0.524, 0.221
with derates
=================================================  ==============  ==============  ==================================

The tracker's rows cover the tracker timed alone and its four instances in the flat design.

Release 2.3
~~~~~~~~~~~

The tracker of release 2.3 is synthesized at high effort and its tree built anew, and it clocks its flops and SRAMs about 0.1 ns later from its pin than that of 2.2. The top's trunk reaches the tracker pins at 1.165 to 1.170 ns, as in 2.2. The insertion grows to 2.891 ns (3.035 ns with the derates), far under the specification's 5.1 ns, and the skew with the derates is 0.604 ns. The budget of 2.3 is issued from the trees of run 024 by the rules above. The lower edge of the domain window gives way so that the windows add up, by 0.05 ns at the slow corner and 0.04 ns at the fast corner, and the skew bound then comes to (2.94 - 2.46) + 0.05 (2.46 + 2.94) = 0.750 ns at the slow corner and 0.354 ns at the fast corner. The SRAM lead and hop rows are those of 1.x. ``make checks-2`` judges the layouts of 2.3 against this budget (``CLOCK_BUDGET=2.3``), and every one of its 64 window rows holds. The budget of 2.2 fails on these trees in 19 of them.

=================================================  ==============  ==============  ==================================
Sinks, release 2.3                                 Slow (ns)       Fast (ns)       Run 024, slow and fast (ns)
=================================================  ==============  ==============  ==================================
Tracker clock pins, four                           1.12 to 1.21    0.47 to 0.54    1.165 to 1.170, 0.498 to 0.512
Tracker flops, from the tracker pin                1.41 to 1.69    0.56 to 0.70    1.457 to 1.647, 0.591 to 0.668
Tracker SRAM clock pins, from the tracker pin      1.34 to 1.45    0.55 to 0.62    1.389 to 1.410, 0.583 to 0.589
Top flops                                          2.64 to 2.94    1.10 to 1.26    2.686 to 2.891, 1.133 to 1.228
Top SRAM clock pins                                2.54 to 2.68    1.06 to 1.15    2.586 to 2.634, 1.088 to 1.119
Every sink of ``clk_sys``                          2.46 to 2.94    1.02 to 1.26    2.559 to 2.891, 1.087 to 1.228
Spread over the domain                             0.48 at most    0.24 at most    0.332, 0.142
Insertion, pin to any sink                         2.94 at most    1.26 at most    2.891, 1.228
SRAM lead over the registers around it             0.00 to 0.30    0.00 to 0.15    0.072 to 0.248, 0.008 to 0.100
Chain hop, late capture against early launch,      0.55 at most    0.30 at most    0.420, 0.171
with derates
=================================================  ==============  ==============  ==================================

Clock note
----------

.. include:: clock_note.rst

Hops and hold
-------------

Every chain hop joins two port registers whose clocks may differ by up to 0.30 ns at the fast corner, with the derates (section *Budget*). The receiving side carries the hold margin, so the channels between partitions need no hold buffers. The tracker's ``res_in`` paths and the top's write-back input hold a minimum delay that covers a capture clock 0.30 ns later than the launch clock, plus the 50 ps hold uncertainty. The port budgets that follow from this are derived in *Constraints*.
