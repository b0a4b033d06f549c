include = ["signoff/tracker.limits.toml", "signoff/tracker.ports.toml"]
design = "designs/tracker.json"

[files]
synth = "build/flow/tracker/synth/tracker.v"
def = "build/flow/tracker/final/tracker.def"
gds = "build/flow/tracker/final/tracker.gds"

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
