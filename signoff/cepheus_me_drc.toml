include = "signoff/cepheus_me.limits.toml"
design = "designs/cepheus_me_eco.json"
patience = 10

# KIT'S EXTRA RULES
# The release configurations leave the kit's extra DRC rules out at the top, which has over 10,000
# cells. This one runs them on release 1.2's GDS, outside make signoff, with its drc check alone
# (make drc-extra). Its patience allows for the hours they take at this size.
[files]
synth = "build/cepheus_me/synth.v"
def = "build/eco/cepheus_me/final.def"
gds = "build/eco/cepheus_me/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "me_engine"
lef = "build/eco/me_engine/abstract/me_engine.lef"
gds = "build/eco/me_engine/final.gds"
report = "build/eco/signoff/me_engine/report.json"

[decks]
extra_rules = true
