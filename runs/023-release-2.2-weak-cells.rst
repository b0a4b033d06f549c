Release 2.2: the timing loop's error from a coherent grid ramp
==============================================================

The timing loop of release 2.1 lost a weak cell that shares pilot subcarriers with a strong one. Release 2.2 takes the timing error only from a grid that holds a coherent ramp, in the specification, the reference model and the tracker's RTL, and draws both levels again through sign-off. ``make signoff`` ran on a clean checkout of ed3576b, and its records are those below (configurations ``tracker_2`` and ``receiver_2``).

.. figure:: ../doc/release2_tracker.png
   :width: 60%

   The routed tracker of release 2.2 (``make release2-picture-tracker-final``).

Fault
-----

The loop of 2.1 took t = q(B_high conj(B_low)) / 512 + q(G) / 16 on every valid grid. The second term reaches +-2^27 and moves sigma by up to 2^26 (1 us) in one update. On the grid of a weak cell at a lower position than a strong cell on the same pilot subcarriers, the strong cell's pilots are despread with the weak cell's sequence, and G holds no ramp. The weak cell of the fault's first input (cell 289 of pilot amplitude 400 at position 0, cell 163 of 9,566 to 13,512 at position 1) gave G = (-1,054,982, 1,184,192) at its first update, and its slope turned through its whole range about every nine subframes after the exchange, with a pilot power of 9,000 against its true 125,000. The second input shows the same cause without an exchange, since the strong cell's grid at position 0 holds the weak cell's pilots for several subframes and its cancellation leaves them in the weak cell's residual.

Mend
----

The correlator sums S, the magnitudes abs(Re h) + abs(Im h) of the estimates that G is built from, and the loop filter takes t = 0 unless 4 (abs(Re G) + abs(Im G)) >= 7 S. A grid that holds one cell's channel gives abs(Re G) + abs(Im G) near 2 S (1.99 in the reference model for a cell alone at any amplitude from 60 up). The weak cells' grids gave 0.2 to 0.3 at position 0 before the exchange and 1.0 to 1.5 in the first subframes at position 1, in the two draws examined. Rules judged in the reference model on the draws of ``make release2-loop-draws`` (24 with the exchange, 120 without, the 24 delay draws of the model test):

==================================================  ============  ============  ==============
Rule                                                Lost, with    Lost,         Delay error
                                                    exchange      without       after 15
                                                                                subframes
==================================================  ============  ============  ==============
2.1: q(G) / 16 on every grid                        24 of 24      25 of 120     64,736
test 4 abs(G) >= 7 S on the ramp term alone         9 of 24       0 of 120      64,736
test on both terms, 4 abs(G) >= 4 S                 7 of 24       15 of 120     64,736
test on both terms, 4 abs(G) >= 6 S                 0, 73,809     0, 0.763      64,736
q(G) / 16 limited to +-2^20                         2 of 24       0 of 120      444,944
q(G) / 16 limited to +-2^19                         0, 88,601     0, 0.933      3,451,385
test abs(A) >= P on both terms                      0, 100,764    0, 0.827      10,260,443
test abs(A) >= P / 2 on both terms                  11 of 24      29 of 120     95,443
2.2: test 4 abs(G) >= 7 S on both terms             0, 105,088    0, 0.911      64,736
2.0: no ramp term                                   0, 112,836    0, 0.932      6,445,456
==================================================  ============  ============  ==============

A cell is lost when its pilot power falls below half its own (from subframe 3 with the exchange). Where none is lost, the table gives the least power, of 125,000 with the exchange and as a fraction of the cell's own without it. abs() is the sum of the magnitudes of the real and imaginary parts, A is the correlation of the pass and P the pilot power before its division by 1,024.

A test on the ramp term alone leaves the first term, which a contaminated grid drives as well, and the weak cell at position 0 picks up a slope error of about 100 ns that the ramp term then removes too fast for the grid to follow. Limiting the ramp term stops it from overpowering the first term, which wraps at large delays, and the 100 ns delay is not found. A test of the correlation A against the pilot power falls below its threshold while the loop pulls in a delay, since the grid then lags the pilots, and the timing rate, no longer corrected, runs away. The ratio of G to S does not depend on the loop's motion, only on the grid. With 2.2 the weak cell's power stays at 105,088 or more of 125,000 from subframe 3 with the exchange, and at 0.911 of its own or more without it. The delay draws are unchanged, since a cell alone passes the test in every update.

Bench
-----

``weak_beside_strong`` runs the fault's first input for 15 subframes and requires cell 289 at position 1 from subframe 5 with a pilot power within a factor of two of 125,000 and a slope within 2^20 of 0. On 2.2 it reads 124,887 to 137,582 and 140,593. On the RTL of 2.1 it fails::

    BENCH FAIL [516589] weak_beside_strong: weak cell lost: pilot power 8757 to 137440 against 125000, timing slope up to 287653995 against 1048576

``make release2-mends-bad`` now runs it on the tree without ``release2/timing_loop_gate.patch``, and ``timing_delay`` on the tree without that patch and ``release2/timing_loop.patch``. Both pass on 2.2 in ``make release2-timing-delay``.

What failed on the way
----------------------

- The first RTL of the loop filter wrote the timing error as one conditional expression with an unsized zero, which made the whole expression unsigned, so the arithmetic shifts of the two terms became logical shifts. Every bench run failed on its first MEAS packet. The sum now stands in a signed signal of its own ahead of the condition.
- The signed-off setup slack of the tracker falls from +0.589 to +0.350 ns. The worst path, from ``u_canceller.update_estimate[10]`` to the pilot power's square, is not new logic: the flop drives 178 fF with a 1.13 ns slew in this placement.
- ``checks-2`` against the clock budget of 2.1 failed in 48 window rows, in the main build and again in the clean checkout's ``make signoff`` at ed3576b. The new trees clock the tracker's flops 0.12 to 0.15 ns later from its pin, and the top's trunk reaches the tracker pins 0.23 ns later. The budget of 2.2 was issued from these trees by the rules of 1.x (*Clocking*, section *Release 2.2*), committed at 6d9fa9f, and ``make checks-2`` was run again in the clean checkout at that commit: all 76 rows hold, and only the utilization fails. The clock note of *Clocking* comes from that run.
- A first ``make signoff`` on a clean checkout was stopped after a minute, since the hand-off still named release 2.1, and started again at ed3576b.
- The top's own synthesis gives 25,411 cells against 25,721 in 2.1, although only its release number changed. The cause was not traced.

Figures
-------

=====================================  ======================  ======================
Figure                                 2.1 (run 022)           2.2 (run 023)
=====================================  ======================  ======================
Tracker power                          8.04 mW                 8.18 mW
  sequential, clock, combinational     2.82, 2.11, 2.98        2.82, 2.17, 3.05
Receiver power with its trackers       55.38 mW                55.88 mW
  own logic and SRAMs                  23.21 mW                23.15 mW
Tracker setup slow, hold fast          +0.589, +0.069 ns       +0.350, +0.093 ns
Receiver setup slow, hold fast         +0.073, +0.094 ns       +0.188, +0.089 ns
Flat func setup slow, hold fast        +0.337, +0.080 ns       +0.288, +0.089 ns
Least hop hold, fast                   +0.175 ns               +0.167 ns
Flat insertion, skew, with derates     2.696, 0.729 ns         2.978, 0.591 ns
Tracker cells synthesized              26,996                  27,376
Top's own cells synthesized            25,721                  25,411
Tracker utilization, routed            56.11%                  56.81%
Tracker tree: buffers, gates, power    578, 91, 2.11 mW        584, 92, 2.17 mW
Top tree: cells, power                 1,936, 5.14 mW          1,856, 5.12 mW
Hold buffers, tracker and top          0.63%, 1.33%            0.75%, 1.32%
IR drop over both levels, VDD, VSS     0.092%, 0.084%          0.090%, 0.079%
Scan chains, tracker and receiver      1,433; 2,595 and 2,596  1,447 and 1,446; 2,610 and 2,609
=====================================  ======================  ======================

From the reports of ``make signoff`` on the clean checkout and of ``make checks-2`` after it::

    SIGNOFF PASS tracker_2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    mutants  90 % (at least 85), 27 of 30 caught; 80 % (at least 70), 16 of 20 caught
    SIGNOFF PASS receiver_2: 30 passed; not applicable: lock, rebuilt, faults, record
    mutants  93.333 % (at least 85), 28 of 30 caught; 85 % (at least 70), 17 of 20 caught
    pass  drop/VDD: 0.090% of the supply over both levels, at most 3%
    fail  utilization: 56.81%, target 53% to 56%
    pass  manifest: release 2.2, 42 files, 577.2 MB, from commit ed3576b96c60 with 1 changed files
    pass  antenna: no markers in 31 rules

The changed file of the manifest is ``runs/signoff.csv``, which the sign-offs had just recorded. The scan shift passes every chain (tracker 1,447 and 1,446 flops, receiver 2,610 and 2,609), the spare check finds 39 and 80 complete groups with a free flop within 130.6 and 138.2 um, and every other check beside the sign-off passes but the utilization.

The clean checkout has no copy of the specification's locked limits beside it, so its ``lock`` check did not apply. The same layouts, byte for byte the same DEFs, were signed off in the main build without ``--record`` before, where ``lock`` passed at both levels, and where the only failures were ``record``, whose figures still held those of 2.1, and the receiver's ``levels``, which reads the tracker's verdict.

Not checked
-----------

- The coherence test was judged on model runs of one cell and of two cells on shared subcarriers, with one gain a port and antenna, not on channels with a delay spread, where adjacent pilots differ and the ratio of G to S falls.
- The rules in the table above other than that of 2.2 were run on copies of the reference model with ``model/loop_draws.py``, and those copies are not kept. The rows of 2.1 and 2.0 come from the model of 2.2 with the test always passed and with G and S taken as 0.
