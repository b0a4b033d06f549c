# LTE multi-cell ranging receiver

The receiver measures pseudorange, carrier phase and Doppler to up to eight LTE base stations (20 MHz, two receive antennas) for the navigation subsystem of a vehicle SoC. It is built in IHP SG13G2 at 122.88 MHz as a top level, `receiver`, that holds four instances of one hardened partition, `tracker`, with 14 SRAMs. The top buffers the reference-signal symbols of the modem's FFT and streams them through the four trackers in a ring, and each tracker cancels the pilots of the cells it follows, so that weak cells can be tracked beside strong ones.

<img src="doc/release2_receiver.png" width="560" alt="routed receiver">

The routed receiver of release 2.0, in the outline of 1.2, 3,779.52 by 2,362.20 um: the four tracker partitions, 1,289.28 by 1,096.20 um each, on the west side, and the top's column with its six buffer SRAMs above the RF synthesizer's keep-out in the south-east corner.

**Status: release 2.0 signed off at both levels (SIGNOFF PASS, run 019); release 1.2 signed off.** Release 2.0 is the function of 1.2 drawn again from RTL through sign-off at both levels, with clock gates on the registers that hold in most cycles (*Release 2.0*, `doc/release2.rst`; *Power*, `doc/power.rst`). Its tracker gives SIGNOFF PASS as `tracker_2` at 7.36 mW on the bench's workload, 37% under the 11.74 mW of 1.2, and its receiver gives SIGNOFF PASS as `receiver_2` at 52.82 mW with its four trackers, 37% under the 83.68 mW of 1.2 (run 019, `runs/019-release-2.0-power-up.rst`). Run 018's receiver failed its gate-level runs from one random power-up state; the cause was ten tracker gates without the reset term, which run 019 adds. The bench is that of 1.2 with release number 2.0, so the power is measured on the same workload. The checks beside the sign-off, the scan shift of every chain and the spare check pass on 2.0 against a clock budget issued again for its trees. The proofs of 2.0 against the RTL of 1.2 end without an answer at both levels. The tracker's, in two steps, leaves open only the enables of the ten gates that take the reset term (*Open points*). `signoff run --release` passes at both configurations on the layouts of run 019 (the commands of `make release`). `make signoff` on a clean checkout of 9414dc8 exited with status 2 after 3 h 39 min with other runs on the machine: both sign-offs passed with the record's figures, and two steps failed, the clock windows (still those of 1.x at that commit) and the tracker's proof against 1.2. `make signoff` builds and signs off release 2.0, with the layouts of 1.1 and 1.2 that its frozen checks compare with, and `make signoff-1x` does what `make signoff` did for releases 1.0 to 1.2. A clean checkout of 4bf5f38 gave SIGNOFF PASS at all five configurations of 1.x with `make signoff`, exit 0, every recorded figure as in run 016 (run 017). `make signoff-1x` from main (sources of e862b8e) rebuilt every layout of 1.x and gave SIGNOFF PASS at all five configurations with every recorded figure unchanged, exit 0 in 2 h 58 min (run 020, `runs/020-proofs-and-1x-from-main.rst`). The clock-tree plan for power (*Power*, section *Clock-tree plan*) builds the tracker's tree from 1x to 4x buffers; as a trial beside the release it gives SIGNOFF PASS at both levels, the tracker at 6.90 mW and the receiver at 51.08 mW with its four trackers, and fails 41 rows of the clock budget of 2.0 (run 021, in the run record *Release 2.0: the clock-tree plan for power, judged at the tree stage and signed off as a trial*).

**Release 1.2** is signed off. Release 1.2 gives the tracking capacity in STATUS word 4, two cells per tracker by four trackers, and release minor number 2. It is a metal-only ECO on the routed receiver of release 1.1: every cell, fill included, stands where 1.1 put it, and only wires, vias and the connections of four spare cells and two release-bit gates change (*Release 1.2*, `doc/metal.rst`). Release 1.1 answers with its release number in STATUS word 4 and holds the spare cells in both levels; it is a functional ECO on the routed layouts of release 1.0 (*Release 1.1*, `doc/eco.rst`). A clean checkout of 862f1de into an empty build folder gave SIGNOFF PASS at all five configurations with `make signoff` (run 016, figures recorded in `runs/signoff.csv`): `tracker` and `receiver` for release 1.0, `tracker_eco` and `receiver_eco` for release 1.1, and `receiver_metal` for release 1.2, which reads the trackers of 1.1, each in the modes `func` and `shift` at the slow, typical and fast corners. The checks beside the sign-off pass on the layouts of all three releases, the strict antenna deck finds no marker in the assembled GDS of 1.1 and 1.2, the scan shift passes every chain of every release, and the hand-off of 1.2 is written. The run's `make signoff` itself exited with status 2: its two antenna decks, started as two makes side by side, raced on one temporary digest file, and the deck of 1.1 did not start. f6ca6ed gives each make its own file, and the deck of 1.1 then ran alone on the same build folder; no full `make signoff` has run on the fixed makefiles. Release 1.2 is 832c338, the record of that run, on which `make release` (`signoff run --release` at all five configurations) passed in the same build folder. Nothing is pending in `signoff/pending`. What the runs did not check is listed under *Open points* below and in the run records (`runs/016-release-1.2-metal.rst`, `runs/015-release-1.1-eco.rst`, `runs/014-closure-at-53-percent.rst`).

**Releases 1.0 and 1.1** stay buildable and signed off. Release 1.0 (1ff40e7, tag v1.0) has its RTL frozen at a0e2df8; `make finish-tracker finish-receiver` rebuilds its databases exactly and `make handoff-1.0` writes its views. Release 1.1 (f6d1e6e) is rebuilt by `make finish-tracker-eco finish-receiver-eco` and its views by `make handoff-1.1`. Run 016 repeated the sign-off of both with the figures of run 015.

## Targets

### Release 2.0

The figures are those of run 019. The goals of 2.0 stand in its sign-off configurations, `signoff/tracker_2.toml` and `signoff/receiver_2.toml`, beside the specification's limits.

| Target | Limit | Measured |
|---|---|---|
| Tracker power, workload, typical | 9.39 mW at most (20% under 1.2) | 7.36 mW (sequential 2.71, clock 1.97, combinational 2.55, SRAMs 0.13) |
| Receiver power with its trackers | 66.9 mW at most (20% under 1.2) | 52.82 mW (own logic and SRAMs 23.37: sequential 6.00, clock 5.46, combinational 3.72, SRAMs 8.19; trackers 4 x 7.36) |
| Clock, `clk_sys`, tracker | 8.138 ns | setup +0.782 ns slow, hold +0.055 ns fast (sign-off) |
| Clock, `clk_sys`, receiver | 8.138 ns | setup +0.130 ns slow, hold +0.085 ns fast, func; shift +0.733 ns, +0.085 ns (sign-off); flat: func +0.190 ns slow, +0.081 ns fast, shift +0.733 ns, +0.081 ns, least hop hold +0.227 ns |
| Tracker outline, pins, pin order | those of 1.1 | 0 changes (sign-off's frozen check) |
| Receiver outline, ports, pins, pin order | those of 1.2 | 0 changes (sign-off's frozen check against the routed DEF of 1.2) |
| Spare groups | a free NOR, inverter, buffer and flop within 150 um of every point | tracker 39 groups, 130.0 / 134.5 / 133.0 / 130.9 um; receiver 80 groups, 135.9 / 140.2 / 138.8 / 138.2 um |
| Release bits | a tie each, with one of the other polarity within reach | 16 pairs within 20 um |
| Tracker size | 32,000 cells at most | 24,782 cells synthesized |
| Coverage, mutants | the sign-off's bars | tracker 99.6% of lines, 99.5% of branches, mutants 27 of 30 and 16 of 20 control; receiver 98.7% and 95.5%, 27 of 30 and 17 of 20 |
| Gate-level simulation | every bench run passes | both levels, from all ones and three random power-up states |
| Hold buffers, utilization, channels | under 10%, 53%, 60 um | 0.90% and 1.22%; 53.29%; 60.00 um |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns at most | 2.837 ns and 0.676 ns with derates, slow |
| Clock windows of *Clocking* | the budget of 2.0, issued from the trees of run 019 by the rules of 1.x | every window at both corners; the windows of 1.x fail behind the new gates |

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

- Release 2.0: neither netlist is proved equal to the RTL of 1.2 (`make release2-equivalence` fails; CI does not run it and `make signoff` does). The proofs take the reset's release edge as loading no register, as the sign-off's removal check ensures (`tools/README.rst`). The tracker's proof then ends without an answer after about 9 minutes. Without that setting it ended NOT-EQUIVALENT with no run that shows a difference, and five proofs with a declared reset used up an hour each. In two steps, the tracker with the reset term taken out of its ten gates again is proved against 1.2 (35 s), and the netlist of 2.0 is left open against it only at the enables of those ten gates. Behind eight of them the reset clears every register, and the NCOs' two shift registers without a reset are loaded again before they are read, an argument that is not machine-checked (*Release 2.0*, section *Equivalence with release 1.2*). The receiver's proof ends without an answer after about 12 minutes: the buffer's read data and the issue stage's access and held words hold other values than in 1.2 in idle cycles, and the SRAM is a black box to the proof. The bench passes on both, from its own start and from random power-up states, and the sign-off's `rtl` check proves each netlist against its own RTL.
- Release 2.0: the clock budget of *Clocking* was issued again from the trees of run 019, since the windows of 1.x fail behind the new gates (tracker flops up to 0.05 ns late and SRAMs 0.07 ns late, tracker pins 0.09 ns early, slow); the domain window, spread, insertion and hop rows of 1.x still hold. The trees of the release were built as in 1.0; the tracker's tree holds 522 buffers against 460 in 1.2, with 87 gates against 27.
- Release 2.0: the RTL's ideas were judged on the sign-off's power of the routed layouts. The placement-stage estimate (*Power*, section *Placement-stage estimate*) came afterwards, and reads 34% under the sign-off on 2.0 and 41% on 1.x, from the missing clock tree and from how the two timers weigh a flop's clock-pin power (0.82 mW of the tracker's 7.36 mW). The clock-tree plan's ideas were judged with it at the tree stage, before routing (run 021).
- Release 2.0: the clock-tree plan (*Power*, section *Clock-tree plan*; run 021) is signed off as a trial and not taken into the release. Built from 1x to 4x buffers, the tracker's tree falls from 1.97 to 1.38 mW and the tracker from 7.36 to 6.90 mW, and the receiver with its own tree and four such trackers draws 51.08 mW against 52.82. The top's tree could not be built from small cells within the specification's insertion of 5.1 ns, and its part that every cycle reaches (4.8 mW) stays as the builder makes it. Both trial levels give SIGNOFF PASS (`tracker_2_tree`, `receiver_2_tree`, recorded) and pass `signoff run --release`, and its flat timing, scan shift, spare check, antenna deck and every other check beside the sign-off pass, but 41 rows of the clock budget of 2.0 fail on its trees: the partition's, pins' and hops' rows at both corners, and the domain's rows at the fast corner (insertion 1.219 ns against 1.17, spread 0.283 ns against 0.24), while the specification's insertion and skew hold. The budget has not been issued again for it, and the hand-off was not written from it.
- Release 2.0: thirteen mutants survive the locked bench (tracker 3 of 30 and 4 of 20 control, receiver 3 and 3). *Verification*, section *Mutants of release 2.0*, gives a reason for each, found by reading the RTL and the bench and not confirmed by a run: none changes a port of the receiver. Six of them could show at a tracker's own ports, and survivor 112 shows that the tracker's coast flag in state word 0 reaches no port of the receiver, so the locked bench cannot check that rule. A directed bench at the tracker's own ports now checks that rule and four more of the tracker's documented rules, and fails on each of survivors 112, 8, 30, 90 and 100 applied as a patch (`make tracker-bench tracker-bench-bad`, in CI). Survivor 20 of the receiver shows only after a pass cut short by the next PASS_START, which the documents do not define, so it has no test.
- Release 2.0: CI (`.ci/run` on a clean clone of 3212989, empty home, no other run on the machine) passed in 1,845 s (31 minutes), against the aim of 20 (7055e7a: 2,258 s). The two function groups with their mutants take the time: 1,697 s for the tracker's mutants at five threads and 1,799 s for the receiver's at seven. The flow, power-up and tracker-bench groups end after about 20 minutes.
- Release 2.0 leaves ungated the tracker's chain-port data and tag pipeline (148 bits, 1.26 mW a tracker), which moves in nearly every cycle, and the FFT ingest's registers at the top (1.34 mW expected), whose enables come from the FFT port late in the cycle. The receiver's synthesis estimate reads `clk_sys` missed by 1.27 ns (1.2: 0.48 ns, an estimate with the ports), which layout closes.

- The receiver's worst setup path, +0.038 ns, is the release of the top's reset into the two western trackers, within a 3.0 ns bound of which the tracker's view takes 1.634 ns. *Constraints*, section *Reset release at the tracker pins*, derives the bound: the synchronizer's own recovery has 5.844 ns, and the bound could be about 5.3 ns looser. The constraints of 1.0 keep it.
- The flows of 1.0 read 2 tracks over adjusted capacity in the tracker (on the clock-tree database, before repair) and 14 in the receiver (incremental route after repair), and the ECOs' incremental routes only said that they stored no congestion marker. A full global route of a copy of each finished layout (`make congestion`, *Release 1.1*, section *Global-route overflow*) measures 6 and 8 tracks in the trackers of 1.0 and 1.1 and 23, 24 and 27 in the receivers of 1.0, 1.1 and 1.2, all on edges with free tracks. Detailed routing ends with no violation in every layout.
- The spare groups hold no flop: the sign-off wants every register clocked, and a clocked spare would add sinks to the frozen clock tree. *Release 1.2*, section *What the spares can fix*, says what metal fixes remain possible and how a later implementation would place clocked spares. After 1.2, groups 76 and 69 hold no free NOR or inverter.
- The sign-off's frozen check counts a cell as added or removed by its connections, so a metal change that brings an open tie or spare cell into the netlist counts as adding a cell although nothing was placed. Release 1.2 meets its goals of 0 by trading the tie nets of the two release bits that change, and its NOR and inverter pairs came from groups whose tie-low cells stay connected.
- The DRC checks no density and nothing inside the kit's SRAM. The sign-off's `rtl` check leaves 321 of the tracker's and 13 of the receiver's compare points to 20,000 random cycles (*Verification*, section *Equivalence with the RTL*), and the project's own equivalence check proves the placed tracker only. The receiver ECO's `equiv` check proves every point against the synthesized patched RTL.
- The surviving mutants (tracker 4 of 30 and 5 of 20 control, receiver 3 of 20 control) change no port of the receiver; *Verification*, section *Mutants*, gives the reason for each. No mutant was drawn in the release number or the capacity, which are constants; their checks rest on the bad inputs `eco-bench-bad` and `metal-bench-bad`. The bench's constants for the capacity are typed from the specification, the model's decoder accepts any capacity that fills the eight positions, a STATUS reply cut by `rst_sys_n` is not checked, and the bench prints its first 60 failures only, so a bad-input run of more than 30 replies would fail `metal-bench-bad`.
- The four-state run covers both reset orders and each reset alone for 32 cycles, not shorter pulses or a reset during a cell exchange.
- The bench runs take 45 to 48 s, past the 40 s beyond which the sign-off notes that gate-level simulation and mutants grow slow.
- The SRAM's fast view is at -55 C against the cells' -40 C, since the kit has none at -40 C.

## Use

```
make ci           # the checks of every landing, on release 2.0: bench, coverage, mutants, model, the bench's bad input, the bench from random power-up states, flow through placement with the placed tracker's proof against its RTL, early sign-off
make ci-1x        # the same checks on releases 1.0 to 1.2
make model        # the protocol models, outside CI
make release2-tree                                  # the sources of 2.0: the tree of 1.2 with the patches in release2/
make release2-finish-tracker release2-finish-receiver   # release 2.0 at both levels to GDS, in build/release2
make release2-equivalence                           # the synthesized netlists of 2.0 against the RTL of 1.2
make release2-powerup release2-powerup-bad         # the RTL bench of 2.0 from random power-up states, and its bad input
make tracker-bench tracker-bench-bad               # the tracker's own bench for rules that reach no port of the receiver, and its bad inputs
make power-estimate-2 power-estimate-1x             # the placed tracker's power on the workload, 2.0 and 1.x
make clock-plan-variants power-estimate-2-tree      # the clock-tree plan: five trees of the placed tracker of 2.0 priced on the workload, and the trial's tree stage and routed tracker
make release2-trial-finish-tracker release2-trial-finish-receiver   # 2.0 with the plan's tracker tree, in build/release2_trial
make release2-trial-signoff-tracker release2-trial-signoff-receiver   # its clock, timing and power checks
make release2-trial-signoff-full release-trial   # its whole sign-offs, recorded, and their release bars
make release2-trial-checks release2-trial-scan-shift release2-trial-antenna   # the checks beside the sign-off, the spares, the scan shift and the strict antenna deck on it
make clock-tree-map-2   # the map of the tracker's tree cells in run 019 and in the trial, doc/clock_tree_tracker.svg
make signoff      # release 2.0 from a clean checkout: both sign-offs recorded, equivalence, checks, scan shift, antenna deck, hand-off
make release      # the release bars of 2.0 at both levels, once the record of make signoff is committed
make checks-2     # the checks beside the sign-off and the spare check on the layouts of 2.0
make power-report # power by unit and kind, the clock-gating report and the clock tree's split of 1.2 and 2.0, from their sign-off runs
make handoff      # release 2.0: both levels' GDS, abstracts, netlists, Liberty, SPEF, constraints and pin orders with a manifest, under build/handoff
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

The project needs the installed `signoff` command, which is the project's sign-off: `signoff run signoff/tracker.toml` and `signoff run signoff/receiver.toml` for release 1.0, `signoff/tracker_eco.toml` and `signoff/receiver_eco.toml` for release 1.1, `signoff/receiver_metal.toml` for release 1.2, and `signoff/tracker_2.toml` and `signoff/receiver_2.toml` for release 2.0. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with their versions and the steps each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `tracker/` and `receiver/` units |
| `tb/` | the self-checking testbench of the receiver, which also tests `u_tracker_0` where it stands |
| `model/` | the reference model and the protocol models |
| `constraints/` | timing constraints of both levels, modes `func` and `shift` |
| `flow/` | the layout stages of both levels, and the ECO stages of releases 1.1 and 1.2 in `flow/eco/` |
| `eco/` | the RTL, model and testbench patches of release 1.1, those of release 1.2 in `eco/metal/`, and the design descriptions of the patched trees |
| `release2/` | the patches of release 2.0 on the tree of 1.2 (release number, clock gates, model and bench release constants) and the design descriptions of its tree |
| `tools/` | tool command lines, the synthesis script and their versions |
| `scripts/` | the project's own checks beside the sign-off |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, clocking, floorplans, integration notes, constraints, checks, verification, design review |
| `runs/` | run table and records |
| `tests/cases/` | test inputs that the project writes itself |
