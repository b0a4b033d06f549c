# LTE multi-cell ranging receiver

The receiver measures pseudorange, carrier phase and Doppler to up to eight LTE base stations (20 MHz, two receive antennas) for the navigation subsystem of a vehicle SoC. It is built in IHP SG13G2 at 122.88 MHz as a top level, `receiver`, that holds four instances of one hardened partition, `tracker`, with 14 SRAMs. The top buffers the reference-signal symbols of the modem's FFT and streams them through the four trackers in a ring, and each tracker cancels the pilots of the cells it follows, so that weak cells can be tracked beside strong ones.

<img src="doc/release2_receiver.png" width="560" alt="routed receiver">

The routed receiver of release 2.3, in the outline of 1.2, 3,779.52 by 2,362.20 um: the four tracker partitions, 1,289.28 by 1,096.20 um each, on the west side, and the top's column with its six buffer SRAMs above the RF synthesizer's keep-out in the south-east corner.

**Status: release 2.3 gives SIGNOFF PASS at both levels (run 025); `make release` was not run on it.** Both sign-offs ran in the main build. A clean clone of f54637c rebuilt both levels' DEFs byte for byte. The receiver's layout is that of run 024 with the TopMetal2 straps above the trackers drawn again in the finish stage, since the grid generator had put two of them 4 um apart against the kit's rule TM2.bR, which the kit's deck misses between two wide straps. The tracker uses 55.96% of its core, inside the floorplan's 53% to 56%, and `signoff/pending` is empty.

Release 2.3 is the release that the repository supports. It is release 2.2 with the timing loop's ramp term changed, so that a weak cell that shares pilot subcarriers with a strong one keeps its grid and measures its delay (*Releases 2.0 to 2.3*, section *Release 2.3*, `doc/release2.rst`). Release 2.2 took the timing error only from a grid that holds a coherent ramp, and release 2.1 mended four faults at the receiver's ports in the RTL of both levels: a STATUS reply or a SEARCH_RESULT could be written into the transmit FIFO in the cycle of a MEAS header, a CELL packet parsed in the cycle in which the sequencer left IDLE took effect a symbol late, symbol numbers went wrong across the wrap of the 16-bit FFT symbol counter, and the timing loop kept the timing slope that the CELL packet gave. Each mend has a test of the bench that fails without it. Both levels of 2.3 were drawn again from RTL through sign-off. The tracker gives SIGNOFF PASS as `tracker_2` at 7.84 mW on the bench's workload, and the receiver as `receiver_2` at 54.78 mW with its four trackers (run 024, in the run record *Release 2.3: the ramp term without quadrant steps, weighed and limited*). Run 025 (*Release 2.3: TopMetal2 straps above the trackers, and the search's start flag*) signed both off again with the receiver's straps above the trackers redrawn and with a bench whose search runs now catch a SEARCH packet that takes its start flag from another packet, at the same figures. `make handoff` writes the views of 2.3.

**Earlier releases.** Releases 1.0 to 1.2 and 2.0 to 2.2 are not supported and stay buildable to reproduce their records. Release 2.2 builds, signs off and hands off at edd797f, with run 023 as its record. Release 2.1 builds, signs off and hands off at 5269e7c, where `tracker_2` and `receiver_2` are its configurations and run 022 its record. `make signoff-1x` rebuilds every layout of 1.x and signs off its five configurations (run 020). Release 2.0 is built, signed off and released by the same targets at 604dbee, with run 019 as its record; the clock-tree plan's trial on 2.0 (run 021) and the proofs of 2.0 against 1.2 (`make release2-equivalence`, which compares the 2.x netlists with 1.2 and so does not apply to later releases) also run at that commit. Release 1.2 is a metal-only ECO on the routed receiver of 1.1 (*Release 1.2*, `doc/metal.rst`), 1.1 a functional ECO on the layouts of 1.0 (*Release 1.1*, `doc/eco.rst`), and 1.0 (tag v1.0) has its RTL frozen at a0e2df8.

## Targets

### Release 2.3

The figures are those of run 025, whose tracker is that of run 024 and whose receiver differs from it only in its supply straps above the trackers. The goals of the 2.x line stand in its sign-off configurations, `signoff/tracker_2.toml` and `signoff/receiver_2.toml`, beside the specification's limits.

| Target | Limit | Measured |
|---|---|---|
| Tracker power, workload, typical | 9.39 mW at most (20% under 1.2) | 7.84 mW (sequential 2.82, clock 2.03, combinational 2.86, SRAMs 0.13) |
| Receiver power with its trackers | 66.9 mW at most (20% under 1.2) | 54.78 mW (own logic and SRAMs 23.42: sequential 6.07, clock 5.22, combinational 3.94, SRAMs 8.19; trackers 4 x 7.84) |
| Clock, `clk_sys`, tracker | 8.138 ns | setup +0.597 ns slow, hold +0.064 ns fast (sign-off) |
| Clock, `clk_sys`, receiver | 8.138 ns | setup +0.319 ns slow, hold +0.074 ns fast (sign-off); flat: func +0.358 ns slow, +0.074 ns fast, shift +0.719 ns, +0.074 ns, least hop hold +0.211 ns (`u_tracker_3` to top, fast) |
| Tracker outline, pins, pin order | those of 1.1 | 0 changes (sign-off's frozen check) |
| Receiver outline, ports, pins, pin order | those of 1.2 | 0 changes (sign-off's frozen check against the routed DEF of 1.2) |
| Spare groups | a free NOR, inverter, buffer and flop within 150 um of every point | tracker 39 groups, 130.0 / 134.5 / 133.0 / 130.6 um; receiver 80 groups, 137.0 / 140.2 / 138.8 / 138.2 um |
| Tracker size | 32,000 cells at most | 26,829 cells synthesized |
| Coverage, mutants | the sign-off's bars | tracker 99.6% of lines, 99.6% of branches, mutants 27 of 30 and 16 of 20 control; receiver 99.1% and 96.0%, 28 of 30 and 17 of 20 |
| Gate-level simulation | every bench run passes | both levels, from all ones and three random power-up states |
| Scan shift | every chain | tracker 2 chains of 1,453 flops; receiver 8 chains of 2,616 and 2,615 (chains 2 and 6) |
| Hold buffers, utilization, channels | under 10%, 53%, 60 um | 0.71% and 1.46%; tracker 55.96%, inside the floorplan's 53% to 56%; 60.00 um |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns at most | 3.035 ns and 0.604 ns with derates, slow; 1.290 ns and 0.257 ns fast |
| Clock windows of *Clocking* | the budget of 2.3, issued from the trees of run 024 by the rules of 1.x | all 64 rows at both corners; the budget of 2.2 fails on the trees of 2.3 in 19 rows (the tracker's flops and SRAMs are clocked 0.07 to 0.11 ns later from its pin) |
| Strict antenna deck, assembled GDS | no marker | no marker in 31 rules |
| TM2.bR, assembled GDS | no marker | no marker (the project's deck in the receiver's sign-off, since the kit's deck misses the rule between two wide straps) |
| Static IR drop over both levels | 3% per rail | 0.076% on VDD, 0.082% on VSS |

### Release 1.2


The figures are those of release 1.2 in run 016 at 862f1de, whose tracker is that of release 1.1. Releases 1.0 and 1.1 gave the same figures in that run, as in run 015, except where the table gives theirs.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Clock, `clk_sys`, tracker | 8.138 ns | setup +0.532 ns slow (1.0: +0.537), hold +0.069 ns fast, func; shift +4.992 ns, +0.069 ns (sign-off) |
| Clock, `clk_sys`, receiver | 8.138 ns | setup +0.038 ns slow, hold +0.086 ns fast, func; shift +1.005 ns, +0.086 ns (sign-off) |
| Flat timing, both levels | slack not negative | func setup +0.453 ns slow (1.0: +0.456), hold +0.068 ns fast; shift +0.635 ns, +0.068 ns; least hop hold +0.182 ns (`u_tracker_3` to top, fast) |
| Tracker die area | 1,418,200 um2 at most | 1,413,309 um2 (1,289.28 by 1,096.20 um) |
| Receiver die area | 9,016,700 um2 at most | 8,927,982 um2 (3,779.52 by 2,362.20 um) |
| Partition utilization | 53% | 53.65% routed (430,797 um2 of cells and 300,205 um2 of SRAMs in 1,362,426 um2; 1.0: 53.39%) |
| Tracker size | 32,000 cells at most | 25,820 cells synthesized |
| Top's own logic | 28,000 cells at most | 25,168 cells synthesized (1.1: 25,177; 1.0: 25,236) |
| Symbol spacing, steady | 4,840 cycles at most | 4,840 cycles (bench workload) |
| Symbol spacing, worst | 8,768 cycles at most | 4,889 cycles, after the exchange (bench workload) |
| Buffer read to write-back | 22 cycles at most | 17 cycles (RTL assertion) |
| Channels between partitions | 60 um at most | 60.00 um, all four |
| Clock insertion | 5.1 ns at most | flat 2.721 ns, 2.857 ns with derates, slow |
| Flat skew, `clk_sys` | 0.8 ns at most | 0.410 ns, 0.661 ns with derates, slow; 0.178 ns, 0.282 ns fast |
| Hold buffers | under 10% of cell area per level | tracker 0.75% (262 cells), top 1.11% (785 cells) |
| Static IR drop | 3% per rail, 1.5% per level | tracker 0.020%, top 0.061%; over both levels 0.074% VDD, 0.081% VSS |
| Coverage | 90% of lines and branches | tracker 99.6% and 99.6%, receiver 99.0% and 98.0% |
| ECO, cells of 1.0 moved, removed or resized | none | none at either level in 1.1 (sign-off's frozen check) |
| ECO, cells added | what the change and the spares need | tracker 351 of 390 spare cells (the check counts those with a pin connected), receiver 757: the release number's 37 connected cells and the spares' 720 |
| Spare groups | one within about 150 um of every point | tracker 39 groups, farthest free point 130.3 um; receiver 80 groups, 137.3 um; after 1.2, a free NOR within 212.1 um and a free inverter within 217.5 um of every free point |
| Metal change of 1.2, cells added, moved, removed or resized | none (goal 0 each) | none, fill included (sign-off's frozen check against the routed DEF of 1.1) |
| Metal change of 1.2, nets rerouted | what the change needs (goal 20) | 11, the rewired nets alone, on Metal2 to Metal5 and Via1 to Via4; TopVia1 to TopMetal2 unchanged |

The clock budget of *Clocking*, section *Budget*, was issued again from the built trees of run 014, reviewed twice, and every window holds at both corners on the layouts of all three releases (*Clocking*, section *Clock note*).

## Open points

- Release 2.3: the tracker uses 55.96% of its core, 0.04 points under the floorplan's 56%. The figure rests on the settings of `flow/release2.tcl` (synthesis at high effort, a repair of the global routes to -0.1 ns and the flow's bound on the reset) and moved between 55.7% and 56.3% with the repair's margin and the netlist in run 024, so a change of the RTL or the flow can take it over again.
- Release 2.3: the tracker's view of `rst_sys_n` follows its test bypass into the reset tree, and the top's bound of 3 ns to the tracker pins holds only because the tracker's flow bounds that path at 2.8 ns (`flow_reset_bound`), where its sign-off keeps 5 ns. A layout of the tracker without that bound gave a view that asked for the reset 2.07 ns before the clock, and the receiver missed its bound by 0.0014 ns.
- Release 2.3: on the second input of the fault (a weak cell of 150 beside a strong cell on the same pilot subcarriers) the reference model holds the weak cell's slope within 9.1 ns and its power within 0.96 to 1.07 of its own from subframe 6, and the final residual's noise floor at 4,189 to 6,451, against 5.5 ns, 0.96 to 1.09 and 3,688 to 4,555 for the loop of 2.0 (six seeds). The bench's `weak_held_beside_strong` reads a slope of 60,124 to 209,120 (up to 3.2 ns) and a noise floor of 5,823 to 19,624 over twelve seeds.
- Release 2.3: a weak cell 100 ns from its CELL slope beside a strong one dips to 0.54 of its own power while the loop pulls the delay in (subframes 5 to 8 in the reference model), and a cell alone of pilot amplitude 15 in noise of 20 fails the coherence test in 11 to 19 of its first 14 to 24 updates. The mature grid's test (4 (abs(Re G) + abs(Im G)) >= 7 S) decided an update differently from the young one's in one bench run only (`weak_delay_beside_strong` with `+seed=9`), outside the regression.
- Release 2.3: the coherence test and the ramp term's weight assume a channel that changes little between pilots 6 subcarriers apart. A channel with a delay spread of the order of a microsecond lowers the ratio of G to S, so that the ramp term takes a quarter of its weight or the timing error stays 0. No such channel was simulated, since the model and the bench give each cell one gain per port and antenna.
- Release 2.3: the bench's checks of the held word and of the abort trailer during `rst_sys_n` were seen to fail on small bad copies of the RTL outside the repository (a word reloaded while the link is down, a trailer given the abort flag, a trailer without it); only the late `link_rx_ready` is a bad input in the repository (`make release2-reset-bench-bad`). The reset runs of the regression never cut a packet at its trailer: that case runs with `+cut_at_trailer` on reset_sys, outside the sign-off's twelve runs. Never seen to fail on a bad input: the bench's own guards against CELL packets sent too close to a first pass, its checks of the counter before the second ALIGN and of the number of symbol 1, its count of reports after the loop settled, and the 16-bit saturation of the STATUS dropped count.
- Release 2.3: only `search_stop` stops a search (`make release2-search-stop`, outside the sign-off's twelve runs, so the sign-off's mutants never see it). It must show that no SEARCH_RESULT comes for a whole window and the 300,000-cycle allowance, and takes about 1.78 million `clk_sys` cycles. It fails on both bad copies in the repository (`make release2-search-bad`), and was seen to fail on copies outside it where a SEARCH packet with [0] clear never reaches the cell search, where every SEARCH_RESULT field is off, and where the result is sent twice. The stop comes 300 samples into the window, so a stop during the capture of the secondary symbol, its transform or the group test is not tested.
- The bench accepts the two positions of an exchange in the MEAS packets of its subframe whether they are reported before or after the exchange, although *Receiver interface* now fixes before (*Verification*, section *Readings of the documents*).
- Release 2.3: `make release` was not run, and `make signoff` was not run on a clean checkout. Both sign-offs ran with `--record` in the main build (run 025). A clean clone of f54637c rebuilt both levels' DEFs of run 025 byte for byte, and the receiver's GDS equal under KLayout's layout comparison.
- Release 2.3: the sign-off's bench takes at most twelve runs, so `timing_delay`, `weak_beside_strong`, `weak_delay_beside_strong` and `weak_held_beside_strong` run in CI by `make release2-timing-delay` and not in the sign-off's gate-level runs and mutants; the search run's bounds on the followed cell's loops check the same loop inside the sign-off.
- Release 2.3: twelve mutants survive (tracker 3 of 30 and 4 of 20 control, receiver 2 of 30 and 3 of 20), the survivors of 2.2 at the numbers of 2.3, in runs 024 and 025 (*Verification*, section *Mutants of release 2.3*).
- Release 2.3: the proofs against 1.2 do not apply, since 2.1 to 2.3 change the function; the sign-off's `rtl` check proves each netlist against its own RTL and leaves 380 of the tracker's and 12 of the receiver's compare points to 20,000 random cycles.
- Release 2.3: CI (`.ci/run` on a clean clone of 23d85b2, empty home, on an otherwise idle machine) passed in 1,594 s (27 minutes), against the aim of 20 (1,337 s at 7a951c0, before the search runs were strengthened and the TopMetal2 deck was added). The mutants took 1,537 s for the receiver at seven threads and 1,372 s for the tracker at five, and set the time; the bench's twelve runs took 156 and 127 s there, against 100 and 101 s in run 024's sign-offs, which was not traced.
- Release 2.3 leaves ungated the tracker's chain-port data and tag pipeline (148 bits, 1.25 mW a tracker), which moves in nearly every cycle, and the FFT ingest's registers at the top, whose enables come from the FFT port late in the cycle.
- The clock-tree plan for power (*Power*, section *Clock-tree plan*; run 021) was signed off as a trial on 2.0 at 604dbee and is not part of 2.3, which builds its trees as 2.0 did.
- Releases 1.0 to 1.2 and 2.0 hold the four faults that 2.1 mends, and 2.1 and 2.2 hold timing loops that lose weak cells beside strong ones. They are kept only to reproduce their records. The open points of 1.x stand in their run records (runs 014 to 017 and 020), of 2.0 in runs 019 and 021, of 2.1 in run 022 and of 2.2 in run 023.
- The DRC checks no density and nothing inside the kit's SRAM.
- The kit's KLayout deck, which the sign-off runs, measures TM2.bR (5 um beside a TopMetal2 line over 5 um wide, over a run of more than 50 um) and the wide-line rules M1.e, M1.f and Mn.e, Mn.f of Metal1 to Metal5 as a separation between a layer and its own wide part. It reports each of them only where one of the two lines is not wider than the rule's width, so it misses a pair of two wide lines. The project's deck `scripts/top_metal2_space.drc` stands in for TM2.bR, in the receiver's sign-off and in `make top-metal2-space` (*Checks beside the sign-off*, section *TopMetal2 space beside wide straps*). On Metal1 to Metal5, a pair of two wide lines is not checked. The receivers of releases 1.0 to 1.2 break TM2.bR once, at (1376.28, 2308.00) um, where the grid generator fed the rows above the trackers by two straps 4 um apart.
- The four-state run covers both reset orders and each reset alone for 32 cycles, not shorter pulses or a reset during a cell exchange.
- The bench's twelve runs took 125 (tracker) and 123 (receiver) s in run 025, past the 40 s beyond which the sign-off notes that gate-level simulation and mutants grow slow.
- The SRAM's fast view is at -55 C against the cells' -40 C, since the kit has none at -40 C.

## Use

```
make ci           # the checks of every landing, on release 2.3: bench, coverage, mutants, model, the bench's bad inputs, the mends' tests on the tree without them, the bench from random power-up states, flow through placement with the placed tracker's proof against its RTL, early sign-off
make ci-1x        # the same checks on releases 1.0 to 1.2
make model        # the protocol models, outside CI
make release2-tree                                  # the sources of 2.3: the tree of 1.2 with the patches in release2/
make release2-finish-tracker release2-finish-receiver   # release 2.3 at both levels to GDS, in build/release2
make release2-equivalence                           # the netlists of 2.0 against the RTL of 1.2, at 604dbee
make release2-powerup release2-powerup-bad         # the RTL bench of 2.3 from random power-up states, and its bad input
make release2-mends-bad release2-timing-delay     # the mends' tests on the tree without each mend, and the timing loop's four tests on 2.3
make release2-loop-draws                           # the reference model's timing loop on weak cells beside strong ones and on the delay draws
make release2-reset-bench-bad                      # reset_sys on a copy whose link_rx_ready follows the reset a cycle late
make release2-search-stop                          # search_stop on 2.3: no SEARCH_RESULT after a stop, and a search started again
make release2-search-bad                           # search and search_stop on two copies whose SEARCH packet takes the start flag of an earlier packet
make tracker-bench tracker-bench-bad               # the tracker's own bench for rules that reach no port of the receiver, and its bad inputs
make power-estimate-2 power-estimate-1x             # the placed tracker's power on the workload, 2.x and 1.x
make clock-plan-variants power-estimate-2-tree      # the clock-tree plan on 2.0, at 604dbee: five trees of the placed tracker priced on the workload, and the trial's tree stage and routed tracker
make release2-trial-finish-tracker release2-trial-finish-receiver   # the plan's trial, at 604dbee: 2.0 with the plan's tracker tree, in build/release2_trial
make release2-trial-signoff-tracker release2-trial-signoff-receiver   # its clock, timing and power checks
make release2-trial-signoff-full release-trial   # its whole sign-offs, recorded, and their release bars
make release2-trial-checks release2-trial-scan-shift release2-trial-antenna   # the checks beside the sign-off, the spares, the scan shift and the strict antenna deck on it
make clock-tree-map-2   # the map of the tracker's tree cells in run 019 and in the trial, doc/clock_tree_tracker.svg
make signoff      # release 2.3 from a clean checkout: both sign-offs recorded, checks, scan shift, antenna deck, hand-off
make release      # the release bars of 2.3 at both levels, once the record of make signoff is committed
make checks-2     # the checks beside the sign-off and the spare check on the layouts of 2.3
make top-metal2-space-bad   # the deck that stands in for the kit's TM2.bR, on pairs of lines that it must and must not mark
make top-metal2-pictures    # TopMetal1 and TopMetal2 above the trackers' channel in the receivers of 1.2 and 2.3
make power-report # power by unit and kind, the clock-gating report and the clock tree's split of 1.2 and 2.3, from their sign-off runs
make handoff      # release 2.3: both levels' GDS, abstracts, netlists, Liberty, SPEF, constraints and pin orders with a manifest, under build/handoff
make signoff-1x   # releases 1.0, 1.1 and 1.2 from a clean checkout to GDS, all five sign-offs recorded, their checks and the hand-off of 1.2
make release-1x   # the release bars at the five configurations of 1.x
make finish-tracker finish-receiver      # both levels of release 1.0 to GDS
make finish-tracker-eco finish-receiver-eco   # release 1.1: the ECO stages on the databases of 1.0
make finish-receiver-metal   # release 1.2: the metal stage on the receiver of 1.1
make -f scripts/checks.mk checks         # the checks beside the sign-off, on the last sign-off runs of 1.0
make checks-eco   # the same checks and the spare-cell check on the layouts of 1.1
make checks-metal # the same checks on the layout of 1.2, with the spares that it used taken out
make route-diff-metal picture-metal   # the wires that 1.2 changed, by layer, and their picture
make congestion   # the global-route overflow of every finished layout of 1.x, by a full route of a copy
make hold-views   # the ECO stage's hold view of 1.0 against the sign-off's, one factor at a time
make handoff-1.2 handoff-1.1 handoff-1.0   # the same views of the earlier releases, under build/handoff-1.x
make size         # the synthesized sizes at TRACKED_CELLS = 1, 2 and 3
```

The test command is `make ci`, which `.ci/run` calls.

The project needs the installed `signoff` command, which is the project's sign-off: `signoff run signoff/tracker_2.toml` and `signoff run signoff/receiver_2.toml` for release 2.3, `signoff/tracker.toml` and `signoff/receiver.toml` for release 1.0, `signoff/tracker_eco.toml` and `signoff/receiver_eco.toml` for release 1.1 and `signoff/receiver_metal.toml` for release 1.2. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with their versions and the steps each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `tracker/` and `receiver/` units |
| `tb/` | the self-checking testbench of the receiver, which also tests `u_tracker_0` where it stands |
| `model/` | the reference model and the protocol models |
| `constraints/` | timing constraints of both levels, modes `func` and `shift` |
| `flow/` | the layout stages of both levels, and the ECO stages of releases 1.1 and 1.2 in `flow/eco/` |
| `eco/` | the RTL, model and testbench patches of release 1.1, those of release 1.2 in `eco/metal/`, and the design descriptions of the patched trees |
| `release2/` | the patches of release 2.3 on the tree of 1.2 (release number, the clock gates of 2.0, the mends of 2.1 at the ports and in the timing loop, the timing loop's coherence test of 2.2 and its ramp term of 2.3, model and bench) and the design descriptions of its tree |
| `tools/` | tool command lines, the synthesis script and their versions |
| `scripts/` | the project's own checks beside the sign-off |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, clocking, floorplans, integration notes, constraints, checks, verification, design review |
| `runs/` | run table and records |
| `tests/cases/` | test inputs that the project writes itself |
