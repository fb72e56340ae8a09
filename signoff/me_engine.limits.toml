kind = "block"
kit = "ihp-sg13g2"
cells = 54000                    # twice the planned 27,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 0.6                # the engine's share of 2% at 1.25 times peak, restated at peak power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.45

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# In scan shift the top drives the engine's clock pin from the 25 MHz test clock.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# The outline at RTL freeze: 62% starting utilization at 1:1.4.
[[goal]]
figure = "die_area_um2"
max = 1020000
