# the specification gives the stream and link budgets for func and the scan budget for shift;
# every port has a delay in both modes, so each takes the same budget in the other mode

# modem FFT stream, clk_sys
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# sample stream, clk_sys
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

# packet link, clk_nav
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan, half the period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.069]
output_ns = [0.0, 4.069]
