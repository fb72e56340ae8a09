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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL ties scan_out low"
