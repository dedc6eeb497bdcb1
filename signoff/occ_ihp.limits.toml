# Occlusion classifier, IHP SG13G2 reference netlist: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 98000

# Core clock, 75 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Vector clock, 66.7 MHz, asynchronous to the core clock
[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 14.993
uncertainty_ns = [0.05, 0.4]

# Scan shift, 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Input stream, core clock
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 6.8]
driver = "sg13g2_buf_2"
load_ff = 20

# Label output, vector clock
[[timing.port]]
name = "lbl_ready"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "lbl_*"
modes = ["func"]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 20

# Every other port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

