# LTE multi-cell ranging receiver

The receiver measures pseudorange, carrier phase and Doppler to up to eight LTE base stations (20 MHz, two receive antennas) for the navigation subsystem of a vehicle SoC. It is built in IHP SG13G2 at 122.88 MHz as a top level, `receiver`, that holds four instances of one hardened partition, `tracker`, with 14 SRAMs. The top buffers the reference-signal symbols of the modem's FFT and streams them through the four trackers in a ring, and each tracker cancels the pilots of the cells it follows, so that weak cells can be tracked beside strong ones.

<img src="doc/tracker_final.png" width="320" alt="routed tracker partition">

The routed tracker partition, 1,300.80 by 1,111.32 um, with its two grid SRAMs as a face-to-face pair on the south edge.

**Status: not signed off.** The tracker partition gives SIGNOFF PASS at commit e277d99 (figures in `runs/signoff.csv`). The receiver's last whole run failed drc (8,192 off-grid Metal1 pin shapes in the assembled GDS), lvs and levels (its run predates the tracker's passing run) and structure (lockup latches and unread sample bits, now listed). Flat timing across both levels has not been run yet. The open items are in `signoff/pending`.

## Targets

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, `clk_sys`, tracker | 8.138 ns | setup +0.721 ns slow, hold +0.067 ns fast, sign-off | run 011, 1d19dbf |
| Tracker size | 32,000 cells at most | 25,840 cells | run 006, 929b67c |
| Top's own logic | 28,000 cells at most | 25,269 cells | run 006, af4186c |
| Symbol spacing, steady | 4,840 cycles at most | 4,840 cycles (bench workload) | 8093ae7 |
| Symbol spacing, worst | 8,768 cycles at most | 4,889 cycles, after the exchange (bench workload) | 8093ae7 |
| Buffer read to write-back | 22 cycles at most | 17 cycles (RTL assertion) | design |
| Partition utilization | 53% | 52.2% routed | run 011 |
| Channels between partitions | 60 um at most | 60.00 um | channel check on the top's placement |
| Clock insertion | 5.1 ns at most | tracker alone: 1.355 to 1.536 ns to flops, 1.284 ns to SRAMs, slow | run 010 |
| Flat skew, `clk_sys` | 0.8 ns at most | not measured yet | |
| Hold buffers | under 10% of cell area per level | tracker 0.62% | run 011 |
| Static IR drop | 3% per rail, 1.5% per level | tracker 0.025% (sign-off) | run 011 |

## Use

```
make ci           # the checks of every landing: bench, coverage (90% of lines and branches), mutants, flow through placement, early sign-off
make model        # the protocol models, outside CI
make place-tracker place-receiver
make finish-tracker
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
