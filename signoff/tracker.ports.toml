# residual chain: one hop from a port register to a port register across a 60 um channel
[[timing.port]]
name = "res_in_*"
modes = ["func", "shift"]
input_ns = [-0.3, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# tied at the top, timed as the chain
[[timing.port]]
name = "inst_id*"
modes = ["func", "shift"]
input_ns = [-0.3, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift at 25 MHz: the receiver's 20 ns outside plus its own wiring to the tracker
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.3, 22.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# in functional mode the scan ports take the chain's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.3, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port, clock and reset included: drive and load only
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20
