include = "signoff/cepheus_me.limits.toml"
design = "designs/cepheus_me_eco.json"
patience = 3

# RELEASE 1.2
# Release 1.1's top, unchanged, with the edited engine in its four places: its GDS takes the
# engine's, and its runs read the engine's views and netlist from the ECO's build.
[files]
synth = "build/cepheus_me/synth.v"
def = "build/eco/cepheus_me/final.def"
gds = "build/eco/cepheus_me/final.gds"

# No layer is named, since the edit lies inside the engine's outline and the top's own wiring is
# compared in full by netlist and base_layers.
[frozen]
start = "build/cepheus_me/final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Budgets for the ports and modes that the specification's table leaves open: the clocks' and
# resets' drivers, the scan pins in the functional modes (as the vector ports), and every data
# port in shift and capture, which a quarter of the 40 ns test clock bounds as it does the scan pins.
[[timing.port]]
name = "tck"
driver = "sg13g2_buf_8"
load_ff = 15

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "trst_n"
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# ENGINE PARTITION
# The views come from the engine's own flow; the LEF and each corner's timing view are written
# in sessions of their own.
[[macro]]
name = "me_engine"
lef = "build/eco/me_engine/abstract/me_engine.lef"
gds = "build/eco/me_engine/final.gds"
lib = { slow = "build/eco/me_engine/abstract/me_engine_slow.lib", typical = "build/eco/me_engine/abstract/me_engine_typ.lib", fast = "build/eco/me_engine/abstract/me_engine_fast.lib" }
report = "build/eco/signoff/me_engine/report.json"
model = "build/eco/me_engine/final.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cepheus_me/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cepheus_me/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cepheus_me/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cepheus_me/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL ties the top's own scan outputs low"

# UNREAD INPUTS
# The word formats ignore these bits on input: 31:24 of a coarse word, whose field marker is known
# by its place in the stream, and the type bits 26:24 of a temporal word. The top counts each
# field's pixel beats, so it never needs the pixel mark.
[[allow]]
what = "unread_input"
names = ["cvec_data[24]", "cvec_data[25]", "cvec_data[26]", "cvec_data[27]", "cvec_data[28]",
         "cvec_data[29]", "cvec_data[30]", "cvec_data[31]", "tvec_data[24]", "tvec_data[25]",
         "tvec_data[26]", "pix_sof"]
reason = "bits that the word formats ignore on input, and the pixel mark, which the counted field does not need"

# CONSTANT OUTPUTS
# A refined vector word carries 2'b00 in bits 31:30 and zeros in bits 29:27.
[[allow]]
what = "constant_output"
names = ["rvec_data[27]", "rvec_data[28]", "rvec_data[29]", "rvec_data[30]", "rvec_data[31]"]
reason = "the vector word format fixes these bits at zero on output"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_decoder.mbist_status", "u_tap.mbist_run"]
reason = "the TAP's run bit enters the core through a two-stage synchronizer; the BIST status bits enter the TAP through one each and stay static from a run's end until the next run starts, so the TAP never reads them changing"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP alone and asynchronously; the specification has it released with tms high, so the controller stays in Test-Logic-Reset whatever tck does at the release"

# DECKS
# The top has over 10,000 cells, so its DRC runs the kit's main rules as a release run does. In the
# first whole run the extra rules' parts 1 to 5 found nothing and part 0 had not ended after 21
# minutes.
[decks]
extra_rules = false
