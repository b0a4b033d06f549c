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

Every window counts from the ``clk_sys`` pin at each corner, without derates. The SRAM clock pins run 0.15 ns ahead of the flops that capture their outputs, which helps the read paths and stays inside the flat spread.

=====================================================  ===============  ========================
Sinks                                                  Window (ns)      Of which inside tracker
=====================================================  ===============  ========================
Tracker clock pins, four                               1.55 to 1.65
Tracker flops                                          2.95 to 3.25     1.40 to 1.60
Tracker SRAM clock pins                                2.80 to 3.10     1.25 to 1.45
Top flops, chain issue and write-back registers among  2.95 to 3.25
Top SRAM clock pins                                    2.80 to 3.10
Insertion, pin to any sink                             3.25 at most     limit 5.1
Flat spread over the ``clk_sys`` domain                0.45, 0.75 with  limit 0.8
                                                       5% derates
=====================================================  ===============  ========================

Each instance has the same budget: 1.55 to 1.65 ns from the ``clk_sys`` pin to its clock pin at the top, and 1.40 to 1.60 ns from its clock pin to its flops (1.25 to 1.45 ns to its SRAMs). The measured figures per instance are recorded with each clock tree in the run records.

Measured
--------

The routed trees, timed flat on both levels' final netlists and extracted parasitics at the slow corner without derates (``make -f scripts/checks.mk clock-report``, run 013):

=====================================================  ===============  ===============
Sinks                                                  Window (ns)      Measured (ns)
=====================================================  ===============  ===============
Tracker clock pins, four                               1.55 to 1.65     1.007 to 1.051
Tracker flops, from the tracker pin                    1.40 to 1.60     1.123 to 1.307
Tracker SRAM clock pins, from the tracker pin          1.25 to 1.45     1.039 to 1.043
Tracker flops, from ``clk_sys``                        2.95 to 3.25     2.130 to 2.358
Top flops                                              2.95 to 3.25     2.198 to 2.422
Top SRAM clock pins                                    2.80 to 3.10     2.068 to 2.203
Insertion, pin to any sink                             3.25 at most     2.422, 2.543 with derates
Flat spread over the ``clk_sys`` domain                0.45, 0.75       0.375, 0.598 with derates
                                                       with derates
=====================================================  ===============  ===============

Both limits hold, with 2.56 ns of insertion and 0.20 ns of spread to spare. The windows do not: every sink arrives about 0.6 to 0.8 ns earlier than its window. The top's tree builder balances the top's own sinks against the insertion that the tracker's timing views carry at their clock pins, and it reached that balance with a shorter trunk than the plan assumed, so the tracker pins and the top's flops both came early together. The tracker's own tree is also 0.1 to 0.3 ns shorter than its window. The windows are the tree's design budget and no limit; the hop hold margins that they were to give are met in flat timing (*Constraints*), with 0.189 ns on the hop from ``u_tracker_3`` to the top at the fast corner as the least.

The SRAM clock pins lead the mean of the flops that capture their outputs by 0.17 ns inside the trackers and 0.15 ns at the top, but lead the earliest tracker flop by 0.08 ns only.

Hops and hold
-------------

Every chain hop joins two port registers whose clocks may differ by up to 0.30 ns inside the flop window. The receiving side carries the hold margin, so the channels between partitions need no hold buffers. The tracker's ``res_in`` paths and the top's write-back input hold a minimum delay that covers a capture clock 0.30 ns later than the launch clock, plus the 50 ps hold uncertainty. The port budgets that follow from this are derived in *Constraints*.
