# LTE multi-cell ranging receiver

The receiver measures pseudorange, carrier phase and Doppler to up to eight LTE base stations (20 MHz, two receive antennas) for the navigation subsystem of a vehicle SoC. It is built in IHP SG13G2 at 122.88 MHz as a top level, `receiver`, that holds four instances of one hardened partition, `tracker`, with 14 SRAMs. The top buffers the reference-signal symbols of the modem's FFT and streams them through the four trackers in a ring, and each tracker cancels the pilots of the cells it follows, so that weak cells can be tracked beside strong ones.

<img src="doc/tracker_final.png" width="320" alt="routed tracker partition"> <img src="doc/floorplan_receiver_final.png" width="480" alt="routed receiver">

The routed tracker partition, 1,300.80 by 1,111.32 um, with its two grid SRAMs as a face-to-face pair on the south edge, and the routed receiver, 3,792.00 by 2,370.00 um, with the four trackers on its west side.

**Status: signed off.** Both levels give SIGNOFF PASS from a clean build, in the modes `func` and `shift` at the slow, typical and fast corners: the tracker at 549f51c and the receiver, with the tracker's passing report, at b49a45a (run 013, figures in `runs/signoff.csv`). The project's own checks beside the sign-off (flat clock report, flat timing at both corners in both modes, hold-buffer share, utilization, channels, IR share, reset fan-out, four-state run) all pass on the sign-off's netlists and parasitics of those runs. `make signoff` ran end to end at 599e5ec (67 minutes) with the same verdicts and figures. Nothing is pending in `signoff/pending`. What the runs did not check is listed in the run record and under *Open points* below.

**RTL freeze** at a0e2df8, the last commit that changes `rtl/`. The RTL of both levels is frozen from there: a change to it is a functional ECO on the routed databases, recorded with its run, and both levels' sign-off is run again on it.

## Targets

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, `clk_sys`, tracker | 8.138 ns | setup +0.707 ns slow, hold +0.075 ns fast, func; shift +2.241 ns, +0.075 ns (sign-off) | run 013, 549f51c |
| Clock, `clk_sys`, receiver | 8.138 ns | setup +0.082 ns slow, hold +0.094 ns fast, func; shift +0.544 ns, +0.094 ns (sign-off) | run 013, b49a45a |
| Flat timing, both levels | slack not negative | func setup +0.081 ns slow, hold +0.094 ns fast; shift +0.545 ns, +0.094 ns; least hop hold +0.189 ns (`u_tracker_3` to top, fast) | run 013, b49a45a |
| Tracker size | 32,000 cells at most | 25,820 cells synthesized | run 013, 549f51c |
| Top's own logic | 28,000 cells at most | 25,236 cells synthesized | run 013, b49a45a |
| Symbol spacing, steady | 4,840 cycles at most | 4,840 cycles (bench workload) | run 013 |
| Symbol spacing, worst | 8,768 cycles at most | 4,889 cycles, after the exchange (bench workload) | run 013 |
| Buffer read to write-back | 22 cycles at most | 17 cycles (RTL assertion) | design |
| Partition utilization | 53% | 51.97% routed (424,401 um2 of cells and 300,205 um2 of SRAMs in 1,394,156 um2) | run 013 |
| Channels between partitions | 60 um at most | 60.00 um, all four | run 013 |
| Clock insertion | 5.1 ns at most | flat 2.422 ns, 2.543 ns with derates, slow; per instance: pins 1.007 to 1.051 ns, inside 1.123 to 1.307 ns to flops and 1.039 to 1.043 ns to SRAMs | run 013 |
| Flat skew, `clk_sys` | 0.8 ns at most | 0.375 ns, 0.598 ns with derates, slow; 0.257 ns fast | run 013 |
| Hold buffers | under 10% of cell area per level | tracker 0.65% (213 cells), top 1.23% (869 cells) | run 013 |
| Static IR drop | 3% per rail, 1.5% per level | tracker 0.020%, top 0.075%; over both levels 0.081% VDD, 0.095% VSS | run 013 |
| Coverage | 90% of lines and branches | tracker 99.6% and 99.6%, receiver 99.0% and 98.0% | run 013 |

## Open points

- The clock windows of *Clocking*, section *Budget*, are not met: every sink arrives 0.6 to 0.8 ns earlier than its window (*Clocking*, section *Measured*). The limits hold.
- The SRAM clock pins lead the earliest tracker flop by 0.08 ns rather than 0.15 ns.
- The DRC checks no density and nothing inside the kit's SRAM. The equivalence proof leaves 323 of the tracker's and 14 of the receiver's compare points to 20,000 random cycles.
- Mutant survivors, 4 of 30 and 5 of 20 control mutants at the tracker level and 3 of 20 control mutants at the receiver level, are listed in *Verification*, section *Mutants*.
- The bench runs took 44 s in the receiver's run 013 and 56 s in the tracker's (on a loaded machine), past the 40 s beyond which the sign-off notes that gate-level simulation and mutants grow slow.
- The project's equivalence check proves the placed tracker against its RTL; the routed netlists of both levels are compared by the sign-off's own check alone.
- The tracker's global route keeps 14 tracks over its adjusted capacity and the receiver's 120, all with free tracks; both detailed routes end with no violation.

## Use

```
make ci           # the checks of every landing: bench, coverage (90% of lines and branches), mutants, flow through placement, early sign-off
make model        # the protocol models, outside CI
make place-tracker place-receiver
make finish-tracker finish-receiver      # both levels to GDS
make signoff      # both levels from a clean checkout to GDS, their sign-off, the checks beside it and the hand-off
make -f scripts/checks.mk checks         # the checks beside the sign-off, on the last sign-off runs
make handoff      # both levels' GDS, netlists, views, constraints and pin orders under build/handoff
```

The test command is `make ci`, which `.ci/run` calls.

The project needs the installed `signoff` command, which is the project's sign-off: `signoff run signoff/tracker.toml` and `signoff run signoff/receiver.toml`. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with their versions and the steps each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `tracker/` and `receiver/` units |
| `tb/` | the self-checking testbench of the receiver, which also tests `u_tracker_0` where it stands |
| `model/` | the reference model and the protocol models |
| `constraints/` | timing constraints of both levels, modes `func` and `shift` |
| `flow/` | the layout stages of both levels |
| `tools/` | tool command lines, the synthesis script and their versions |
| `scripts/` | the project's own checks beside the sign-off |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, clocking, floorplans, constraints, checks, verification, design review |
| `runs/` | run table and records |
| `tests/cases/` | test inputs that the project writes itself |
