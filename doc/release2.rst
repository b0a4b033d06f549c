Release 2.0
===========

Release 2.0 is the function of release 1.2 drawn again from RTL through sign-off at both levels, with its power cut at the causes (*Power*). The receiver keeps the outline, ports, pins and pin order of release 1.2, and the tracker the outline, pins and pin order of release 1.1, so that 2.0 drops in where 1.2 sat. STATUS word 4 gives release 2.0 and the capacity of two cells by four trackers from the RTL (*Receiver interface*, section *Packets from the receiver*). Releases 1.0, 1.1 and 1.2 stay as they are, and ``make`` still rebuilds them.

Sources
-------

The sources of 2.0 are patches on the tree of 1.2, in ``release2/``: ``release.patch`` sets the release number, ``rtl.patch`` holds the clock gates, ``model.patch`` the model's release number and ``tb.patch`` the bench's two release constants. The bench of 1.2 is otherwise unchanged, so the workload and its activity are those on which 1.2 was measured. ``make release2-tree`` copies the sources of 1.0 to ``build/release2/tree`` and applies the patches of 1.1, 1.2 and 2.0 in turn. ``release2/tracker.json`` and ``release2/receiver.json`` describe the tree to the sign-off.

Clock gates
-----------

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
----------------------------

``make release2-equivalence`` proves each synthesized netlist of 2.0 against the RTL of 1.2 with the release number of 2.0 applied, with a library clock gate standing for the enable of the registers behind it. The tracker of run 018 was proved in full. With the reset term in its gates (run 019) the proof from any power-up of the netlist ends NOT-EQUIVALENT: the checker names a difference at ``res_out_data[0]`` and suspects the chain port's pass gate and ``pass_slot``, but finds no run in which a port shows it, and a proof of both designs after a reset ended without an answer. The term opens a gate only while the reset holds the registers behind it, and the bench from random power-up states, the gate-level runs and the sign-off's ``rtl`` check pass, but the proof stands failed and the target fails. The receiver's proof from any power-up found no relation between the registers and ended without an answer: the read-data registers of the buffer load from a registered read flag of 2.0, and the issue stage's access and held words load only when they are used, so in idle cycles they hold other values than in 1.2 and the SRAM, a black box to the proof, gives them nothing to compare. These 384 read-data bits and 28 issue bits are the points left open. The bench checks every output of the receiver on the workload and the other runs, and the sign-off's ``rtl`` check proves the netlists of 2.0 against their own RTL.

Layout
------

Both levels run the stages of 1.0 on the tree of 2.0 in ``build/release2`` (``make release2-finish-tracker``, ``make release2-finish-receiver``), with the floorplans, pins, channels, power grids, constraints and margins of 1.0. The only change to the stages is the spare groups, which are placed after the first global placement.

Spares
------

Each group holds the logic cells of release 1.1 (inverter, buffer, NAND, NOR, AND-OR-invert, multiplexer, XOR, tie-high and two tie-low cells) and a scan flop behind a clock gate of its own, on a 200 um grid of the core. The cells stand at fixed legal sites in two rows while the rest of the design is placed around them, and are placed like any other cell after legalization. The flop's data is tied low and its reset is held off by the group's tie-high cell. The gate's enable is the flop's own output, so one clock after power-up or a scan load the flop holds 0 and the gate stays shut. Its clock then stands still in functional mode and only the gate's clock pin toggles. A constant enable would stop the timer from seeing the flop's clock and leave the next scan flop's input untimed. The gate opens for scan shift, so the flops are in the chains and are tested like any other.

``make checks-2`` runs the spare check on both layouts: every group complete, every logic input on its group's tie-low cell and every logic output open, every flop clocked by its own gate and enabled by its own output, and the reach of a free NOR, inverter, buffer and flop from every free point of the core.

==========  ======  ==========  ======  ======  ======  ======
Level       Groups  Cells each  NOR     Inverter Buffer Flop
==========  ======  ==========  ======  ======  ======  ======
tracker     39      13          130.0   134.5   133.0   130.5
receiver    80      13          135.9   140.2   138.8   138.2
==========  ======  ==========  ======  ======  ======  ======

The reach is in um, the farthest free point of the core from the nearest free cell of the kind.
