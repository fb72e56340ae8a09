include = "signoff/cepheus_me.limits.toml"
design = "designs/cepheus_me.json"
patience = 10

# KIT'S EXTRA RULES
# The release configurations leave the kit's extra DRC rules out at the top, which has over 10,000
# cells. This one runs them on the top's GDS, outside make signoff, with its drc check alone
# (make drc-extra). Its patience allows for the hours they take at this size.
[files]
synth = "build/cepheus_me/synth.v"
def = "build/cepheus_me/final.def"
gds = "build/cepheus_me/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "me_engine"
lef = "build/me_engine/abstract/me_engine.lef"
gds = "build/me_engine/final.gds"
report = "build/signoff/me_engine/report.json"

[decks]
extra_rules = true
