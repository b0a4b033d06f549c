# release 2.0 with the clock-tree plan for power (Power, section Clock-tree plan): the stages of
# tracker_2 with the tree built from the three smallest buffers (make release2-trial-finish-tracker)
include = ["signoff/tracker.limits.toml", "signoff/tracker.ports.toml"]
design = "release2/tracker.json"

[files]
synth = "build/release2_trial/flow/tracker/synth/tracker.v"
def = "build/release2_trial/flow/tracker/final/tracker.def"
gds = "build/release2_trial/flow/tracker/final/tracker.gds"

[[mode]]
name = "func"
sdc = ["constraints/tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched into the placed netlist, so the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of the system clock"

# synthesis simplifies these registers' next-state logic with states that reset never reaches, so a
# register-by-register comparison from matching states differs; the sequential equivalence check of
# the placed netlist against the RTL proves them (make equivalence-tracker)
[[retimed]]
registers = ["u_cell_context.*", "u_chain_port.stage_data", "u_chain_port.stage_tag"]
reason = "next-state logic simplified on states that reset never reaches; proved sequentially by the equivalence check of the placed netlist"

# release 2.0 drops in where the tracker of 1.1 sat: the same outline, pins and pin order
[frozen]
start = "build/eco/tracker/final/tracker.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 2.0 is drawn again from its RTL inside the outline and pins of the partition that the receiver of 1.1 and 1.2 holds"

# 20% under release 1.2's tracker, 11.736 mW on the bench's workload (runs 015 and 016):
# 0.8 x 11.736 = 9.389 mW
[[goal]]
figure = "power_mw"
max = 9.39
