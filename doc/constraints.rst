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

Each of these is a maximum delay with ``-ignore_clock_latency`` and a false path for hold. The crossing's bound is the shorter period, which keeps the pointer bits within one write. In ``shift`` both clocks come from one tester clock, so the paths between them are timed as synchronous and the chains cross through lockup latches. The hold false path from the top's reset synchronizer to the tracker pins is the only exception inside one clock. It holds because a tracker's ``rst_sys_n`` reaches nothing but the asynchronous clears of its own reset synchronizer and the test bypass of that synchronizer, which ``make reset-fanout`` proves on the tracker's final netlist. A release that misses removal at the first synchronizer flop is taken one cycle later, which the two-flop synchronizer allows. There is no multicycle path.
