# The kit's extra DRC rules, run once on the final GDS outside CI: on this die they take over
# an hour on one core, so the main configuration leaves them at the command's default.
include = ["signoff/titlis_lac.limits.toml", "signoff/titlis_lac.power.toml"]
name = "titlis_lac"
design = "design.json"

[vars]
layout = "build/place/results/ihp-sg13g2/titlis_lac/base"

# FILES
[files]
synth = "build/synth/titlis_lac.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# DECKS
[decks]
extra_rules = true

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
