Releases 2.0 to 2.3
===================

Release 2.3
-----------

Release 2.3 is release 2.2 with the ramp term of the timing error changed, so that a weak cell that shares pilot subcarriers with a strong one keeps its grid and measures its delay (*Receiver specification*, section *Loops and measurements*). Both levels are drawn again through sign-off in the outline, pins and pin order of 2.0. STATUS word 4 gives release 2.3. It is the release that the repository supports.

The loop of 2.2 still lost such cells in two ways. A strong cell whose grid held a pair of estimates on opposite sides of a quadrant boundary saw q(G) step by about 1.3 million and kept a limit cycle of about 40,000 in its slope, whose cancellation error filled the weak cell's grid. The young grid of a weak cell passed the test of 2.2 with a ramp that pointed away from the delay, and q(G) / 16 moved its sigma by up to 120 ns in one update. In 2.3 both products of a term of G take the quadrant of the earlier estimate, so G has no step at a boundary. The ramp term is q(G) / 4 on a clean grid (64 (abs(Re G) + abs(Im G)) >= 127 S) and q(G) / 16 otherwise, limited to -2^21 and 2^21. A grid needs 16 (abs(Re G) + abs(Im G)) >= 31 S in its first 24 loop updates and 4 (abs(Re G) + abs(Im G)) >= 7 S after them. The source is ``release2/timing_loop_ramp.patch``, on the tracker's correlator and loop filter and on the reference model.

=======================================================  ============================  ============================
Draws (``make release2-loop-draws``)                     Loop of 2.2                   Loop of 2.3
=======================================================  ============================  ============================
Weak cell of 400 at position 0, exchanged with the       lost in none; power 105,088   lost in none; power 106,191
strong one, 15 subframes (24 draws)                      or more of 125,000            or more
Weak cell of 150, 400 or 1,200 at position 1, six        lost in none; 0.911 of its    lost in none; 0.946 of its
subframes (120 draws)                                    own or more                   own or more
The same cells 100 ns from their CELL slope, 15          lost or missed in 4           lost or missed in none; power
subframes (120 draws)                                                                  0.843 to 1.042, slope within
                                                                                       10% of the delay
One cell of 8,000, 100 ns from a CELL slope of 0         64,736 at most                4,830 at most
(24 draws), error after 15 subframes
=======================================================  ============================  ============================

The bench's ``weak_delay_beside_strong`` and ``weak_held_beside_strong`` run the two inputs of the fault and fail on the loop of 2.2. ``make release2-mends-bad`` runs them on the tree without the new patch, and ``make release2-timing-delay`` runs them with ``timing_delay`` and ``weak_beside_strong`` on 2.3. All are in CI.

The layout of 2.3 keeps its settings in ``flow/release2.tcl`` for the tracker and ``flow/receiver/release2.tcl`` for the top. The tracker is synthesized at high effort, its global routes are repaired to a setup margin of -0.1 ns, and its flow bounds ``rst_sys_n`` at 2.8 ns, so that the tracker's view, which follows the test bypass into the reset tree, asks the top for the reset 1.36 ns before the clock. The tracker then uses 55.96% of its core, within the floorplan's 53% to 56%. The top's repair on the extracted wires gives the farther SRAMs of each net that spans a stack of them a buffer of their own, which holds the SRAM data pins under their slew limit of 0.38 ns at the fast corner. Both levels give SIGNOFF PASS (run 024).

The receiver's finish stage draws the TopMetal2 straps over the rows above the trackers again, since the grid generator feeds those rows by two straps 4 um apart, which breaks the kit's rule TM2.bR (*Receiver floorplan*, section *Power grid*). The kit's deck misses that rule between two wide straps, so the receiver's sign-off runs a deck of the project's own for it (*Checks beside the sign-off*, section *TopMetal2 space beside wide straps*). The layout of run 025 is that of run 024 but for these straps, and both sign off at the same figures.

Release 2.2
-----------

Release 2.2 is release 2.1 with the timing loop's error taken only from a grid that holds a coherent ramp, drawn again through sign-off at both levels in the outline, pins and pin order of 2.0 with the stages and settings of 2.1. STATUS word 4 gives release 2.2. Release 2.3 replaces it, since its loop still loses weak cells beside strong ones and its tracker misses the floorplan's utilization, and 2.2 builds and signs off at edd797f.

The loop of 2.1 added q(G) / 16 on every valid grid. On the grid of a weak cell that shares pilot subcarriers with a strong one, built while the strong cell's pilots lie in the weak cell's signal or while the strong cell's grid still holds the weak cell's pilots, G has no coherent ramp, and one update could move sigma by up to 2^26 (1 us). The weak cell then lost its grid and was not tracked again. In 2.2 the correlator also sums S = sum of abs(Re h) + abs(Im h) over the grid as read at the start of the pass, and the timing error is 0 unless 4 (abs(Re G) + abs(Im G)) >= 7 S. The loop filter takes abs(Re G) + abs(Im G) from the ramp's divider, which forms it anyway, and makes the comparison in the cycle of the clear, the last in which S stands. The source is ``release2/timing_loop_gate.patch``, on the tracker's correlator, loop filter and pseudo-angle divider and on the reference model. The bench's changes are in ``release2/tb.patch`` and the release number in ``release2/release.patch``.

``make release2-loop-draws`` runs the reference model on three sets of channel draws. Two cells share pilot subcarriers in the first two, a strong one of 8,400 to 15,600 and a weak one.

=======================================================  ============================  ============================
Draws                                                    Loop of 2.1                   Loop of 2.2
=======================================================  ============================  ============================
Weak cell of 400 at position 0, exchanged with the       lost in 24 of 24              lost in none; power 105,088
strong one, 15 subframes (24 draws)                                                    or more of 125,000 from
                                                                                       subframe 3, slope within 10 ns
Weak cell of 150, 400 or 1,200 at position 1, six        lost in 25 of 120             lost in none; power 0.911 of
subframes (120 draws)                                                                  its own or more, slope within
                                                                                       21 ns
One cell of 8,000, 100 ns from a CELL slope of 0         64,736 at most                64,736 at most
(24 draws), error after 15 subframes
=======================================================  ============================  ============================

A cell counts as lost when its pilot power falls below half its own. The loop of 2.0 loses no weak cell on the same draws, but it holds the slope errors that the weak cell picks up at position 0 (up to 195 ns) and does not find a delay that the CELL packet did not give. The bench's ``weak_beside_strong`` runs the first input of the fault, cells 289 and 163, and fails on the RTL of 2.1 with ``weak cell lost: pilot power 8757 to 137440 against 125000``. ``make release2-mends-bad`` runs it on the tree without the new patch, and ``make release2-timing-delay`` runs it with ``timing_delay`` on 2.2. Both are in CI.

The tracker grows by 380 standard cells in synthesis (27,376 against 26,996), 5,347 um2 in the synthesis of both RTLs with the same scripts, mostly in the 26-bit sum S, its adder and the comparison. The routed tracker uses 56.81% of its core, over the floorplan's 53% to 56% and 0.70 points above 2.1.

Release 2.1
-----------

Release 2.1 is release 2.0 with four faults at the receiver's ports mended in the RTL of both levels and drawn again through sign-off at both levels in the outline, pins and pin order of 2.0. STATUS word 4 gives release 2.1. The faults are in release 1.0 and every release built on it. Release 2.2 replaces 2.1, whose timing loop loses weak cells beside strong ones, and 2.1 builds and signs off at 5269e7c.

==========================================  ==============================================================
Fault                                       Mend
==========================================  ==============================================================
A STATUS reply or a SEARCH_RESULT written   The position readout starts a MEAS header on the room that
into the transmit FIFO in the cycle in      ``link_assembler`` registered in the cycle before. The room is
which a MEAS header is                      now registered low whenever a reply or a result will be
                                            pending, so one packet starts at a time
                                            (``one_packet_at_a_time`` asserts it)
A CELL packet parsed in the cycle in which  IDLE takes the parser's ``cfg_cell_valid`` of its own cycle
the sequencer leaves IDLE for a first pass  into the choice between CONFIG and the first pass, and into
applied a symbol late                       the scheduler's clock-gate enable
Symbol numbers 16 too low once the FFT      The counter's residues modulo 140 count on across the wrap,
symbol counter wraps, and an ALIGN across   and an ALIGN takes the counter less C as a signed 16-bit
the wrap numbered from 65,454 symbols away  number (*Receiver interface*, *Symbol counter and alignment*)
A timing loop that keeps the slope of the   The timing error adds q(G) / 16, the grid's own ramp between
CELL packet, since the grid absorbs its     adjacent pilots (*Receiver specification*, section
error                                       *Loops and measurements*)
==========================================  ==============================================================

The sources are two more patches on the tree of 2.0, ``release2/port_faults.patch`` for the top and ``release2/timing_loop.patch`` for the tracker and the reference model, with the bench's changes in ``release2/tb.patch``. The release2 targets build the release in ``build/release2``, and the configurations ``tracker_2`` and ``receiver_2`` sign it off.

The timing loop's rule was chosen in the reference model on the fault's input (one cell of pilot amplitude 8,000 in noise of 20, 100 ns of delay, a CELL packet with slope 0) and on the hysteresis run's two cells 0.5 dB apart on the same pilot subcarriers. A differential sum of the signs of adjacent despread pilots had a dead zone at high SNR, where the quadrants of a fixed channel's pilots hardly change, and settled up to 8% of the delay away. Any sum over the pass's own pilots, full values included, moved sigma by millions where two cells share pilot subcarriers, against +-150,000 for the specified loop, and the two cells lost their grids. The grid's estimates are averaged over many symbols, so the grid's own ramp keeps that noise, and with q(G) / 16 the model converges to within 15,000 of the delay in 15 subframes on three channel draws (q(G) / 8 oscillated, and q(G) / 32 took about ten times as long). Across 24 draws the error after 15 subframes reaches 64,736, and two draws keep a limit cycle of about 33,000.

Each mend has a test of the bench that fails without it: ``status_collision``, ``cell_late``, ``counter_wrap`` and ``timing_delay`` (*Verification*, section *Test plan*). ``make release2-mends-bad`` takes each mend out of a copy of the tree and requires its tests to fail with the fault's message, and ``make release2-timing-delay`` runs the timing loop's tests, since the sign-off's bench takes at most 12 runs. Both run in CI.

The tracker of 2.1 grew by 2,214 standard cells in synthesis (26,996 against 24,782), nearly all in the grid ramp's accumulators and previous-estimate registers and in a third pseudo-angle divider for 28-bit inputs, since the two dividers of 2.0 are busy until the loop update. In the frozen outline its routed tracker used 56.11% of the core (run 022).

Release 2.0
-----------

Release 2.0 is the function of release 1.2 drawn again from RTL through sign-off at both levels, with its power cut at the causes (*Power*). The receiver keeps the outline, ports, pins and pin order of release 1.2, and the tracker the outline, pins and pin order of release 1.1, so that 2.0 drops in where 1.2 sat. STATUS word 4 gives release 2.0 and the capacity of two cells by four trackers from the RTL (*Receiver interface*, section *Packets from the receiver*). Releases 1.0, 1.1 and 1.2 stay as they are, and ``make`` still rebuilds them.

Sources
~~~~~~~

The sources of 2.0 are patches on the tree of 1.2, in ``release2/``: ``release.patch`` sets the release number, ``rtl.patch`` holds the clock gates, ``model.patch`` the model's release number and ``tb.patch`` the bench's two release constants. The bench of 1.2 is otherwise unchanged, so the workload and its activity are those on which 1.2 was measured. ``make release2-tree`` copies the sources of 1.0 to ``build/release2/tree`` and applies the patches of 1.1, 1.2 and 2.0 in turn. ``release2/tracker.json`` and ``release2/receiver.json`` describe the tree to the sign-off.

Clock gates
~~~~~~~~~~~

Every new gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` as its test enable. A gated register keeps its name and its ``always_ff``, and only its clock changes to the gate's output. The gate's enable is the condition under which the block loads, and the hold that the gate makes redundant is taken out of the block, so that synthesis builds no hold multiplexer behind a gate. Where the enable is wider than one register's condition (the cell slots' flags, the mode registers, the expected-subcarrier counter), the condition stays inside the block. Gates in front of registers with an asynchronous reset also open while their reset is asserted. In simulation an asynchronous reset acts on its falling edge and on a clock edge while it is low; where the tracker's reset synchronizer powers up low, its output never falls, and a register behind a gate that stays shut through the reset keeps its power-up value. Ten of the tracker's gates lacked the reset term in run 018 (flags, mode, chain-port pass, lead and expect, correlator sums and power, loop sequence, both NCO advances), and the receiver's gate-level runs from one random power-up state failed on the noise and loop measurements; the RTL bench, from a single start, passed. Every gate in front of registers with an asynchronous reset now has the term (run 019).

``make release2-powerup`` runs the RTL bench of 2.0 from four random power-up states of the receiver and its trackers (every register, latch and memory drawn from the seed, as in the sign-off's gate-level runs) and fails unless each run ends with BENCH PASS and no assertion fails after the first clock period. Its bad input, ``make release2-powerup-bad``, takes the reset term out of the flag gate again and fails on the noise, loop and power measurements from both of its seeds.

==========  =====  ==========================================================================
Level       Gates  Registers behind them
==========  =====  ==========================================================================
tracker     21     correlator operands, terms, sums and pilot power; canceller pipeline words;
                   NCO rates and phases; pilot sequence; cell-slot mode and flags; loop
                   sequencer; chain-port pass and lead control (873 bits)
receiver    35     cell search (idle while the cells are tracked); buffer read data, write-back
                   stages and issue registers; sequencer scheduler, noise, report and
                   configuration; position readout; reorder rule; link parser and framers
==========  =====  ==========================================================================

The FFT ingest's registers stay ungated: their enables come from the FFT port, whose input delay leaves a gate's enable too little of the cycle. The buffer's read-data registers load one cycle after a read of their own SRAM, from a registered read flag, and hold in between. The kit's SRAM model changes its read data only on a clock edge with the memory and read enables both high, so the registers hold what 1.2 held whenever the issue stage uses them. The write-back stage holds its return bus at zero while no word returns, so that the data inputs of the sequencer's power words and the position readout's words, which stand behind gates of 1.0, stop toggling.

Equivalence with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release2-equivalence`` compares each synthesized netlist of 2.0 with the RTL of 1.2, with the release number of 2.0 applied. A clock gate of 2.0 that 1.2 lacks stands for the enable of the registers behind it, and each power-up state of the netlist must act as some power-up state of the RTL. Each level's reset is released at a clock edge by its synchronizer, and the sign-off times removal on every register that the reset clears, so the edge at which a clear ends loads no register. The proofs are told so. Without it the checker lets that edge load the registers behind a gate that the reset holds open, and the tracker's proof of run 019 ended NOT-EQUIVALENT at ``res_out_data[0]`` with no run that shows the difference at a port.

The tracker of run 018 was proved in full. The tracker of run 019 is not. Its proof ends without an answer after about 9 minutes, because no relation between the registers of the two designs is found, and five attempts with a declared reset of four cycles (both designs after the reset, or any power-up after it with the registers that no reset sets fixed or chosen after it, with and without the release edge excluded) used up their hour each. ``make release2-equivalence-tracker-steps`` therefore splits the proof in two:

=====================================================  ===========================================
Step                                                   Result (run 019 netlist)
=====================================================  ===========================================
Tracker of 2.0 with the reset term taken out of its    EQUIVALENT to the RTL of 1.2 in 35 s
ten gates again, synthesized
Netlist of 2.0 against that netlist                    no answer: the enables of the ten gates
                                                       differ, and the checker pairs the gates by
                                                       name
=====================================================  ===========================================

The points left open are therefore the enables of the ten gates that took the reset term, and nothing else. The term changes an enable only while the tracker's reset is asserted. Behind eight of the gates every register is cleared by the reset synchronizer's output (``gate_resets.tsv``, written by the same target), so these registers hold zero in both designs while the term acts. The two NCO advance gates also clock 32 registers each without a reset (``rate_shift`` and ``frequency_shift``). These shift while the reset holds the gate open, where 1.2 holds them. Each NCO reads its shift register only while its count is nonzero, and the count is cleared by the reset and loaded together with the shift register when the mode is ready, so the shifted value is never read. This argument is not machine-checked. The bench from random power-up states, the gate-level runs and the sign-off's ``rtl`` check pass on run 019.

The receiver's proof ends without an answer after about 12 minutes, with no relation found between the registers (run 018 ended the same way without the release edge excluded). The read-data registers of the buffer load from read flags that 2.0 adds, and the issue stage's access and held words load only when they are used, so in idle cycles they hold other values than in 1.2, and the SRAM, a black box to the proof, gives them nothing to compare. The checker names 407 points that it could not match, among them the issue stage's access and held words, and leaves 384 points that rest on the new read flags uncompared. These are the points left open. The bench checks every output of the receiver on the workload and the other runs, and the sign-off's ``rtl`` check proves the netlists of 2.0 against their own RTL. Every target of ``make release2-equivalence`` fails unless its proof passes.

Layout
~~~~~~

Both levels run the stages of 1.0 on the tree of 2.0 in ``build/release2`` (``make release2-finish-tracker``, ``make release2-finish-receiver``), with the floorplans, pins, channels, power grids, constraints and margins of 1.0. The only change to the stages is the spare groups, which are placed after the first global placement.

Spares
~~~~~~

Each group holds the logic cells of release 1.1 (inverter, buffer, NAND, NOR, AND-OR-invert, multiplexer, XOR, tie-high and two tie-low cells) and a scan flop behind a clock gate of its own, on a 200 um grid of the core. The cells stand at fixed legal sites in two rows while the rest of the design is placed around them, and are placed like any other cell after legalization. The flop's data is tied low and its reset is held off by the group's tie-high cell. The gate's enable is the flop's own output, so one clock after power-up or a scan load the flop holds 0 and the gate stays shut. Its clock then stands still in functional mode and only the gate's clock pin toggles. A constant enable would stop the timer from seeing the flop's clock and leave the next scan flop's input untimed. The gate opens for scan shift, so the flops are in the chains and are tested like any other.

``make checks-2`` runs the spare check on both layouts: every group complete, every logic input on its group's tie-low cell and every logic output open, every flop clocked by its own gate and enabled by its own output, and the reach of a free NOR, inverter, buffer and flop from every free point of the core.

==========  ======  ==========  ======  ========  ======  ======
Level       Groups  Cells each  NOR     Inverter  Buffer  Flop
==========  ======  ==========  ======  ========  ======  ======
tracker     39      13          130.0   134.5     133.0   130.5
receiver    80      13          135.9   140.2     138.8   138.2
==========  ======  ==========  ======  ========  ======  ======

The reach is in um, the farthest free point of the core from the nearest free cell of the kind.
