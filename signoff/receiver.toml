include = "signoff/receiver.limits.toml"
design = "design.json"

[files]
synth = "build/receiver/synth/receiver.v"
def = "build/receiver/final/receiver.def"
gds = "build/receiver/final/receiver.gds"

[[mode]]
name = "func"
sdc = ["constraints/receiver.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/receiver.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tracker"
lef = "build/tracker/final/tracker.lef"
gds = "build/tracker/final/tracker.gds"
lib = { slow = "build/tracker/final/tracker_slow.lib", typical = "build/tracker/final/tracker_typ.lib", fast = "build/tracker/final/tracker_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched into the placed netlist after the trackers' chains"
