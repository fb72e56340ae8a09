kind = "block"
kit = "ihp-sg13g2"
cells = 50000                    # twice the planned 25,000 of the top's own, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.0                # the top's share of 2% at 1.25 times peak, restated at peak power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.45

[[timing.clock]]
name = "clk"
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tck"
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "cvec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "tvec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rvec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

# Test pins are budgeted a quarter of the 40 ns test clock on each side.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 15

# Longest interval between consecutive refined vectors of stripe 0 within a block row, at the three
# lanes that the first synthesis set. The specification gives 260 cycles for three lanes.
[[goal]]
figure = "bench_block_cycles"
max = 260

# The outline of about 2.3:1. Four engines at 62% starting utilization and 1:1.4, three channels
# and the edges set a die width of about 3514 um; at 2.25:1 (2.3 less 2%) that width allows a height
# of 1562 um.
[[goal]]
figure = "die_area_um2"
max = 5490000
