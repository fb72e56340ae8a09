include = "signoff/me_engine.limits.toml"
design = "designs/me_engine.json"
patience = 2

[files]
synth = "build/me_engine/synth.v"
def = "build/me_engine/final.def"
gds = "build/me_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's SRAMs, which the bench around the engine simulates
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# Both sides of the boundary register at the pins. The top takes 3.0 ns from its register to an
# engine pin, which leaves the engine 6.45 - 3.0 - 0.2 = 3.25 ns from pin to register. In shift the
# chain pins have the top's 10 ns outside plus 3 ns across the band.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_2"
load_ff = 15

# MODES
[[mode]]
name = "func"
sdc = ["constraints/me_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_engine/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/me_engine/mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL ties scan_out low"
