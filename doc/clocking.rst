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

Hops and hold
-------------

Every chain hop joins two port registers whose clocks may differ by up to 0.30 ns inside the flop window. The receiving side carries the hold margin, so the channels between partitions need no hold buffers. The tracker's ``res_in`` paths and the top's write-back input hold a minimum delay that covers a capture clock 0.30 ns later than the launch clock, plus the 50 ps hold uncertainty. The port budgets that follow from this are derived in *Constraints*.
