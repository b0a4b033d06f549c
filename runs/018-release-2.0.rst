Release 2.0: clock gating at both levels, drawn again from RTL
=============================================================

Release 2.0 puts the registers that hold in most cycles behind clock gates, in the RTL of both levels, and runs the stages of 1.0 on the new tree with spare groups that hold a gated scan flop (*Release 2.0*, *Power*). The bench is that of 1.2 with release number 2.0, so the workload is the one on which 1.2 was measured (run 017).

.. figure:: ../doc/release2_receiver.png
   :width: 100%

   The routed receiver of 2.0 in the outline and pins of 1.2 (``make release2-picture-receiver-final``).

Tracker
-------

``make release2-finish-tracker`` then ``signoff run signoff/tracker_2.toml --record`` at 8354649 and later commits that leave the tracker's stages unchanged; the tracker of the record was rebuilt twice by later commits that changed only the receiver's spare procedures, and came out the same, component for component and net for net. SIGNOFF PASS, 30 checks passed.

=========================  ===========  ===========
Figure                     Release 1.2  Release 2.0
=========================  ===========  ===========
power, typical, workload   11.74 mW     7.39 mW
sequential                 6.07 mW      2.70 mW
clock tree                 2.73 mW      1.94 mW
combinational              2.81 mW      2.61 mW
SRAMs                      0.13 mW      0.13 mW
clock tree cells           460 + 27     510 + 87
                           gates        gates
setup, slow                +0.532 ns    +0.706 ns
hold, fast                 +0.069 ns    +0.072 ns
cells synthesized          25,820       24,643
mutants, all / control     26/30, 15/20 27/30, 16/20
branches covered           99.6%        99.5%
=========================  ===========  ===========

The first sign-off of the tracker failed ``constrained``: 33 scan inputs were timed in no mode. The spare flop's gate had its enable tied low, so the timer propagated a constant through the gate and saw no clock at the flop, and the scan input after each spare flop was left untimed. The gate's enable is now the flop's own output (*Release 2.0*, section *Spares*), and the second sign-off passed every check. Its frozen check against the tracker of 1.1 keeps outline, pins and pin order with 0 changes.

Receiver
--------

The first receiver of 2.0 routed with setup +0.279 ns and hold +0.056 ns in the flow's own view, but its synthesized release bits lost eleven of their sixteen tie cells to the repair, which shares constants, and its outline came out a site wider and half a row higher than that of 1.2, from the larger cell area of 2.0, with its pins moved. The flow now keeps each release bit's tie cell and places a spare tie of the other polarity beside it once the design is legal, and it takes the die and every signal pin, shape for shape, from the finished receiver of 1.2. The layout of the record routed with setup +0.209 ns slow and hold +0.026 ns fast in the flow's view (func), with no wiring fault and no antenna violation.

``signoff run signoff/receiver_2.toml --record`` at 274c992: SIGNOFF FAIL, 30 checks passed and ``gatesim`` failed.

=========================  ===========  ===========
Figure                     Release 1.2  Release 2.0
=========================  ===========  ===========
power with 4 trackers      83.68 mW     52.55 mW
own logic and SRAMs        36.74 mW     22.99 mW
sequential                 17.05 mW     6.00 mW
clock tree                 7.31 mW      5.04 mW
combinational              4.19 mW      3.75 mW
SRAMs                      8.19 mW      8.19 mW
clock tree cells           1,631 + 60   1,747 + 175
                           gates        gates
setup, slow                +0.038 ns    +0.166 ns
hold, fast                 +0.086 ns    +0.072 ns
cells synthesized          25,168       25,334
control mutants caught     17 of 20     17 of 20
coverage, lines/branches   99.0/98.0%   98.7/95.5%
=========================  ===========  ===========

The frozen check against the routed receiver of 1.2 keeps ports, pins, pin order and outline with 0 changes. The worst setup path is still the reset's release into the western trackers. Gate-level simulation fails 8 of the 9 bench runs, at both the synthesized and the final netlist, from the random power-up values of seed 1 alone (``reset_sys``: MEAS noise 554047 received, 493439 expected, at every position); the runs from all ones and from seeds 2 and 3 pass, and so does the RTL bench. The rtl check proves the netlist equal to its RTL, so the fault is in the RTL of 2.0: a register that a new gate holds through idle cycles and that no reset sets reaches the noise measurement from power-up. It stands in ``signoff/pending`` until it is found.

Checks beside the sign-off
--------------------------

- Spare check on both layouts (``make checks-2``): 39 and 80 groups complete, tied and open; every spare flop clocked by its own gate, enabled by its own output, tied and in scan; a free NOR within 130.0 and 135.9 um, an inverter within 134.5 and 140.2 um, a buffer within 133.0 and 138.8 um and a flop within 130.5 and 138.4 um of every free point; 16 release bits, each with a tie of each polarity within 20 um.
- Scan shift (``make release2-scan-shift``) on the finished netlists of the record: tracker chains of 1,309 flops each, receiver chains of 2,471 and 2,472, the spare flops included.
- Strict antenna deck (``make antenna-receiver-2``) on the assembled GDS of the receiver of the record: no marker in 31 rules.
- Equivalence with 1.2 (``make release2-equivalence``): the tracker is proved. The receiver's proof ended without an answer in mode ``replace`` (1,140 s) and in mode ``reset`` (1,985 s), and a third attempt was stopped; the points left open are those of *Release 2.0*, section *Equivalence with release 1.2*.
- CI on a clean clone of 708244b with an empty home: passed in 45 minutes with other runs on the machine.

Flat timing and checks
----------------------

``make checks-2`` on the sign-off's netlists and extraction of both levels, the four trackers linked into the top:

======================  ================  ================
Figure                  Release 1.2       Release 2.0
======================  ================  ================
flat setup, func, slow  +0.453 ns         +0.410 ns
flat hold, func, fast   +0.068 ns         +0.071 ns
flat setup, shift       +0.635 ns         +0.553 ns
least hop hold          +0.182 ns         +0.235 ns
insertion, derated      2.857 ns          2.977 ns
skew, derated, slow     0.661 ns          0.555 ns
hold buffers            0.75% and 1.11%   0.68% and 1.34%
partition utilization   53.65%            53.15%
======================  ================  ================

The channels stay at 60.00 um, the four-state runs end with no unknown control output, and the tracker's reset pin reaches only its synchronizer. The clock windows of *Clocking*, section *Budget*, fail: behind the new gates the tracker's flops see their clock up to 0.20 ns past the end of the budget's window (1.408 to 1.576 ns against 1.13 to 1.38, slow), and the top's flops and SRAMs up to 0.07 and 0.10 ns past theirs. The budget was drawn from the trees of 1.0 and has not been issued again for 2.0. Flat timing, which the windows stand for, holds at both corners in both modes.

Not run or open
---------------

The hand-off of 2.0, ``make signoff`` of 2.0 as a whole and ``make release`` of 2.0 have not run, and the clock budget has not been issued again for 2.0. The clock trees were built by the flow of 1.0 and not planned for power: the tracker's tree has 50 more buffers than that of 1.2, behind the new gates.
