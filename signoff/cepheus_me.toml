include = "signoff/cepheus_me.limits.toml"
design = "designs/cepheus_me.json"
patience = 3

[files]
synth = "build/cepheus_me/synth.v"
def = "build/cepheus_me/final.def"
gds = "build/cepheus_me/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL ties the top's own scan outputs low"
