# The compact derivative's final GDS with the kit's extra DRC rules, run outside CI by
# make drc-extra DESIGN=titlis_lac_compact (--only drc, -D layout=... for each revision): on
# this die they take about half an hour to an hour, so the main configuration leaves them out.
include = ["signoff/titlis_lac_compact.limits.toml", "signoff/titlis_lac_compact.power.toml"]
name = "titlis_lac_compact"
design = "compact/design.json"

[vars]
layout = "build/compact/place/results/ihp-sg13g2/titlis_lac/base"

# FILES
[files]
synth = "build/compact/synth/titlis_lac.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# DECKS
[decks]
extra_rules = true

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
