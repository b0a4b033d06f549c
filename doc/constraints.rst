Constraints
===========

Each level has one constraint file, ``constraints/tracker.sdc`` and ``constraints/receiver.sdc``, read in the modes ``func`` and ``shift``. The mode comes from ``SIGNOFF_MODE``. The layout flow sets no mode and times both at once: the clocks run at their functional periods, and ``scan_en`` and ``test_mode`` are left free, so that placement and repair see the shift paths too.

Clocks and modes
----------------

=========  ==========  ===========  ==========================================
Clock      ``func``    ``shift``    Uncertainty, setup and hold
=========  ==========  ===========  ==========================================
clk_sys    8.138 ns    40 ns        0.25 ns and 0.05 ns
clk_nav    10 ns       40 ns        0.25 ns and 0.05 ns (receiver only)
=========  ==========  ===========  ==========================================

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, in ``shift`` at 1. Both levels apply 5% derates, early and late, on cells and nets. Every input is driven by ``sg13g2_buf_4`` and every output carries 20 fF. Port delays count from the mean clock arrival at the registers (``at_mean_arrival``).

Tracker port budgets
--------------------

A chain hop runs from the ``res_out`` register of one tracker through a 60 um channel to the ``res_in`` register of the next, or between a tracker and the top's chain issue and write-back registers. Each side is given the time that the other side and the channel leave it.

=====================================================  =========
Setup budget of one hop                                ns
=====================================================  =========
Period                                                 8.138
Setup uncertainty                                      0.25
Clock arrival difference between the two instances     0.30
Channel wire and the receiving pin                     0.20
Sum of output and input delay, at least                8.388
Output delay of ``res_out``                            4.2
Input delay of ``res_in``                              4.2
Time left inside each tracker, register included       3.688
=====================================================  =========

The sum of the two delays must cover the period less the uncertainty, plus the arrival difference and the channel, because each side's own path is then what its constraints allow. With 4.2 ns on both sides the hop keeps 12 ps of margin, and a port register's path of clock-to-output and wire (about 0.7 ns in the placed tracker) leaves about 3 ns unused on each side.

Hold is carried by the receiving side alone. The minimum input delay of ``res_in`` is -0.30 ns, so the tracker's hold check asks for a data path that covers a capture clock 0.30 ns later than the launching neighbour's, plus the 0.05 ns hold uncertainty, without counting the neighbour's clock-to-output or the channel. The minimum output delay of ``res_out`` is 0. The channels then need no hold buffers. ``inst_id`` is tied at the top and is timed with the chain's budget.

=============  ===========  ============  ============  ==================================================
Port           Mode         Input (ns)    Output (ns)   Reason
=============  ===========  ============  ============  ==================================================
``res_in_*``   both         -0.3 to 4.2                 the hop above
``res_out_*``  both                       0.0 to 4.2    the hop above
``inst_id``    both         -0.3 to 4.2                 tied at the top
``scan_in``    ``shift``    -0.3 to 22.0                the receiver's 20 ns outside and 2 ns of top wiring
``scan_out``   ``shift``                  0.0 to 10.0   the top's lockup latch and wiring
``scan_*``     ``func``     -0.3 to 4.2   0.0 to 4.2    the chain's budget
=============  ===========  ============  ============  ==================================================

Every port has a delay in both modes, since the sign-off asks it of every port that a mode does not hold constant. The layout flow takes the ``func`` budgets. The budgets stand as ``[[timing.port]]`` entries in ``signoff/tracker.ports.toml``.

Receiver port budgets
---------------------

The receiver's budgets are the specification's: ``fft_*`` 3.7 ns in and out, ``smp_*`` 3.3 ns in, ``link_*`` 5.0 ns in and out on ``clk_nav``, and ``scan_*`` half the period outside, 20 ns in ``shift``. Minimum delays are 0. The specification gives the stream and link budgets for ``func`` and the scan budget for ``shift`` only, so ``signoff/receiver.ports.toml`` gives each the same budget in the other mode, with the scan ports at half of 8.138 ns in ``func``.

Exceptions
----------

======================================================  ================================================================
Exception                                               Reason
======================================================  ================================================================
``rst_sys_n`` and ``rst_nav_n``, 5.0 ns                 asynchronous, released through a synchronizer in its own domain
Top reset synchronizer to the tracker pins, 3.0 ns      each tracker synchronizes the reset again and bounds its own part
``clk_sys`` to ``clk_nav`` and back, 8.138 ns           Gray pointers behind synchronizers in ``packet_link``, ``func`` only
======================================================  ================================================================

Each of these is a maximum delay with ``-ignore_clock_latency`` and a false path for hold. The crossing's bound is the shorter period, which keeps the pointer bits within one write. In ``shift`` both clocks come from one tester clock, so the paths between them are timed as synchronous and the chains cross through lockup latches. The hold false path from the top's reset synchronizer to the tracker pins is the only exception inside one clock. It holds because a tracker's ``rst_sys_n`` reaches nothing but the asynchronous clears of its own reset synchronizer and the test bypass of that synchronizer, which ``make reset-fanout`` proves on the tracker's final netlist. A release that misses recovery or removal at the first synchronizer flop is taken on one edge or the next, which the two-flop synchronizer allows. There is no multicycle path.

Reset release at the tracker pins
---------------------------------

The top's released reset leaves ``u_reset_sync.u_sync.q`` and reaches the four trackers' ``rst_sys_n``. Inside a tracker the pin passes one input buffer to the asynchronous clears of the tracker's own two-flop synchronizer and to its test bypass, which ``func`` switches off. The release must meet recovery at the first of these flops, so that every tracker leaves reset on a known edge. The 3.0 ns bound ignores the clock latency at both ends, and the tracker's timing view adds its setup arc on ``rst_sys_n`` at the pin, 1.634 ns at the slews of run 014. The bound thus leaves 3.0 - 1.634 = 1.366 ns from the clock pin of the top's synchronizer to the tracker pin. The path to ``u_tracker_1`` and ``u_tracker_2`` took 1.329 ns in run 014, which is the receiver's worst setup slack of +0.038 ns.

The arc in the view is not what the synchronizer needs. The views are written with ``test_mode`` free, so the arc follows the test bypass from ``rst_sys_n`` into the tracker's whole reset tree. It is the 2.554 ns to the clear of a canceller flop plus that flop's recovery of 0.254 ns, less the 1.16 ns of clock latency to it, or 1.649 ns at the smallest slews. With ``test_mode`` at 0 the pin reaches the synchronizer's clears in 0.123 ns, and a view written in ``func`` gives the arc as -0.79 ns at the smallest slews. Inside the tracker, the release is bounded only by the tracker's own 5.0 ns from ``rst_sys_n``, since ``signoff/tracker.ports.toml`` gives the pin a driver and a load but no delay. In ``shift`` the top's bypass passes its reset pin on, so no path starts at ``u_reset_sync.u_sync.q`` and the bound is not used.

Timed flat on the sign-off netlists and parasitics of run 014, in ``func`` at the slow corner with the derates, the release at ``u_tracker_1``'s first synchronizer flop has these figures:

===============================================================  ==========
Recovery at the first synchronizer flop of ``u_tracker_1``       ns
===============================================================  ==========
Clock at the top's synchronizer flop, late                       2.761
Its clock-to-output and the top's reset tree to the tracker pin  1.329
Tracker pin to the flop's clear                                  0.147
Release at the flop                                              4.237
Next edge at the flop, early (8.138 + 2.331)                     10.469
Setup uncertainty                                                -0.250
Clock reconvergence pessimism removed                            +0.076
Recovery of ``sg13g2_dfrbpq_1``                                  -0.214
Required at the flop                                             10.080
Slack                                                            5.844
===============================================================  ==========

The top's part could therefore take 1.329 + 5.844 = 7.173 ns, which with the view's arc is a bound of 8.8 ns. The margin depends on the clock tree, which the bound does not see. Here the top's synchronizer is clocked 0.354 ns later than the tracker's first flop, with the derates and the pessimism removed. A tree within the domain window of *Clocking*, section *Budget*, can put that difference at 0.79 ns, and the bound that still ensures recovery at the slow corner is then 8.138 - 0.250 - 0.79 - 0.147 - 0.214 + 1.634 = 8.37 ns. The bound of 3.0 ns could therefore be about 5.3 ns looser. It stays at 3.0 ns in release 1.0, so the slack of +0.038 ns is margin on the bound, and the synchronizer's recovery itself has 5.844 ns. At the fast corner the least recovery slack is 7.020 ns.

A release later than that misses recovery, and the tracker may leave reset one edge later than the others. The top sends no chain traffic until 16 cycles after its own release (*Receiver interface*, section *Resets*), so such a tracker would still take every word, but the timing would no longer fix the edge on which each tracker leaves reset.

Removal is not timed at the top, because of the hold false path. Flat, the least removal slack at the trackers' synchronizer flops is +0.469 ns at the fast corner and +1.187 ns at the slow corner, both at the second flop of ``u_tracker_0``.
