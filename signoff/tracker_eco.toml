include = ["signoff/tracker.limits.toml", "signoff/tracker.ports.toml"]
design = "eco/tracker.json"

[files]
synth = "build/flow/tracker/synth/tracker.v"
def = "build/eco/tracker/final/tracker.def"
gds = "build/eco/tracker/final/tracker.gds"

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

# release 1.1 adds spare groups to the routed layout of 1.0 and changes nothing else; the
# spares have no function, so the logic of 1.0 stands as it was
[frozen]
start = "build/flow/tracker/final/tracker.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# no cell of 1.0 moves, goes or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 39 spare groups of ten cells; the check counts the nine with a pin connected, not the
# tie-high cell left open
[[goal]]
figure = "cells_added"
max = 351

# the 78 tie nets of the spares, and about as many neighbours whose wires crossed the new cells
[[goal]]
figure = "nets_rerouted"
max = 160
