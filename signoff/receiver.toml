include = ["signoff/receiver.limits.toml", "signoff/receiver.ports.toml"]
design = "design.json"

[files]
synth = "build/flow/receiver/synth/receiver.v"
def = "build/flow_receiver/final/receiver.def"
gds = "build/flow_receiver/final/receiver.gds"

[[mode]]
name = "func"
sdc = ["constraints/receiver.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/receiver.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tracker"
lef = "build/flow/tracker/final/tracker.lef"
gds = "build/flow/tracker/final/tracker.gds"
lib = { slow = "build/flow/tracker/final/tracker_slow.lib", typical = "build/flow/tracker/final/tracker_typ.lib", fast = "build/flow/tracker/final/tracker_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched into the placed netlist after the trackers' chains"

[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of the system clock"

[[crossing]]
scheme = "reset"
from = ["rst_nav_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of the navigation clock"
