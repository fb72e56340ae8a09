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

# FIELD OPEN
# The engine's own bench opens fields with eng_active already high and takes the first candidate
# or fill group one and two cycles after the field-start write, which the top's bench never does.
[[extra_bench]]
top = "me_engine_open_tb"
files = ["tb/me_engine_open_tb.sv"]
plusargs = ["+case=all"]

# PORT BUDGETS
# Both sides of the boundary register at the pins. The top takes 3.0 ns from its register to an
# engine pin, which leaves the engine 6.45 - 3.0 - 0.2 = 3.25 ns from pin to register. In shift and
# capture the pins have the top's 10 ns outside plus 3 ns across the band.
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
modes = ["shift", "capture"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_2"
load_ff = 15

# CAPTURE CLOCK
# In scan capture the top drives the engine's clock pin from the 25 MHz test clock, as in shift.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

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

[[mode]]
name = "capture"
sdc = ["constraints/me_engine/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL ties scan_out low"

# REGISTER NAMES
# Synthesis names the bits of these two-dimensional register arrays in another order than the RTL,
# and shares or re-encodes a few pipeline registers of the lanes and the decision, so they do not
# pair up by name. The equivalence checker proves the final netlist equal to the RTL with the
# registers free (make equiv-me_engine).
[[retimed]]
registers = ["line_tag", "g_row*.weight", "g_lane*.u_lane.in_window", "g_lane*.u_lane.window_start",
             "g_lane*.u_lane.u_hfilter_prev.*", "g_lane*.u_lane.u_hfilter_next.*",
             "u_decision.row_sad_q", "u_decision.center_x_q", "u_decision.center_y_q", "u_decision.type_q",
             "u_decision.rows_*", "u_decision.row_step_q", "u_decision.row_live_q"]
reason = "array bits named in another order and pipeline registers re-encoded by synthesis; the equivalence proof covers them"
