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
Sinks                                              Slow (ns)       Fast (ns)       Run 013, slow and fast (ns)
=================================================  ==============  ==============  ==================================
Tracker clock pins, four                           0.95 to 1.11    0.40 to 0.51    1.007 to 1.051, 0.439 to 0.479
Tracker flops, from the tracker pin                1.07 to 1.36    0.44 to 0.58    1.123 to 1.307, 0.470 to 0.543
Tracker SRAM clock pins, from the tracker pin      0.98 to 1.10    0.39 to 0.46    1.039 to 1.043, 0.424 to 0.426
Top flops                                          2.10 to 2.48    0.91 to 1.06    2.198 to 2.422, 0.946 to 1.026
Top SRAM clock pins                                2.00 to 2.26    0.86 to 0.97    2.068 to 2.203, 0.895 to 0.933
Every sink of ``clk_sys``                          1.93 to 2.48    0.79 to 1.09    2.047 to 2.422, 0.863 to 1.026
Spread over the domain                             0.55 at most    0.30 at most    0.375, 0.163
Insertion, pin to any sink                         2.48 at most    1.09 at most    2.422, 1.026
SRAM lead over the registers around it             0.00 to 0.30    0.00 to 0.15    0.048 to 0.238, 0.031 to 0.102
Chain hop, late capture against early launch,      0.45 at most    0.30 at most    0.389, 0.163
with derates
=================================================  ==============  ==============  ==================================

Each window of a single kind of sink is the span of run 013 with at least 0.05 ns to either side at the slow corner and 0.03 ns at the fast corner, so that a later tree that moves by that much is still inside and one that moves further is caught. The windows add up: a tracker flop lies between 0.95 + 1.07 = 2.02 ns and 1.11 + 1.36 = 2.47 ns and a tracker SRAM between 1.93 and 2.21 ns, all inside the domain window, so a tracker that meets its own windows in each of the four places meets the domain window too.

The domain window bounds the skew. With the sign-off's derates of 5% on each side, a window from E to L gives at most (L - E) + 0.05 (E + L): 0.55 + 0.221 = 0.771 ns at the slow corner and 0.30 + 0.094 = 0.394 ns at the fast corner, both under the specification's limit of 0.8 ns. The insertion is the domain window's upper edge, 2.48 ns, far under the limit of 5.1 ns (2.60 ns with the derates).

Each SRAM is clocked ahead of every register that launches its address, data and enables and of every register that captures its read data, by 0 to 0.30 ns at the slow corner and 0 to 0.15 ns at the fast corner, without derates. A lead adds to the read path's setup, which binds the top since the access takes 6.8 ns of the 8.138 ns cycle at the slow corner, and to the hold of the SRAM's inputs. It takes the same amount from the setup of the SRAM's inputs and from the hold of its read data, which has the SRAM's clock-to-output of at least 2.35 ns at the fast corner against it. The sign-off's derates of 5% take up to 0.05 (S + R) from a lead, where S and R are the two clock arrivals: about 0.23 ns at the slow corner and 0.10 ns at the fast corner. With them a small lead can turn into a lag, so the read path's setup is judged by the sign-off's own timing, and the SRAM inputs' hold is repaired with the flow's margin of 0.1 ns like any other path.

A chain hop's hold depends on how much later its capture registers are clocked than its launch registers, with the derates. The ports' minimum delays cover 0.30 ns (section *Hops and hold*), and the budget holds the hops to that at the fast corner, where hold binds. At the slow corner the hops may differ by up to 0.45 ns, which the tracker's own sign-off does not cover: there the hops rest on flat timing, which gave the least hop hold as 0.623 ns at the slow corner and 0.189 ns at the fast corner (run 013). The windows alone would allow more than either figure (0.33 ns at the fast corner between the extremes of two trackers' flop windows), so the hop and lead rows are measured, not derived. The chain and the scan chains are the only registered paths between the partitions and the top: configuration and measurements travel as control words on the chain.

Each instance has the same budget. ``make -f scripts/checks.mk clock-report`` times the flat design at both corners and fails if any sink lies outside its window, if any SRAM's lead over the registers that launch its inputs or capture its read data lies outside the lead row, or if any hop's late capture against early launch, over every pair of its port registers, exceeds the hop row. The clock note below gives the measured figures of each instance.

Clock note
----------

.. include:: clock_note.rst

Hops and hold
-------------

Every chain hop joins two port registers whose clocks may differ by up to 0.30 ns at the fast corner, with the derates (section *Budget*). The receiving side carries the hold margin, so the channels between partitions need no hold buffers. The tracker's ``res_in`` paths and the top's write-back input hold a minimum delay that covers a capture clock 0.30 ns later than the launch clock, plus the 50 ps hold uncertainty. The port budgets that follow from this are derived in *Constraints*.
