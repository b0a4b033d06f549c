include = "signoff/tracker.limits.toml"
design = "designs/tracker.json"

[files]
synth = "build/tracker/synth/tracker.v"
def = "build/tracker/final/tracker.def"
gds = "build/tracker/final/tracker.gds"

[[mode]]
name = "func"
sdc = ["constraints/tracker.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tracker.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched into the placed netlist, so the RTL ties the scan outputs low"
