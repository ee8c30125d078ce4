# The compact derivative: four 512x32 macros of two blocks each, the released design's
# function, ports, modes and limits, a smaller die and its own outline.
include = ["signoff/titlis_lac_compact.limits.toml", "signoff/titlis_lac_compact.power.toml", "signoff/titlis_lac_compact.common.toml"]
name = "titlis_lac_compact"
design = "compact/design.json"

# FILES
[files]
synth = "build/compact/synth/titlis_lac.v"
def = "build/compact/place/results/ihp-sg13g2/titlis_lac/base/6_final.def"
gds = "build/compact/place/results/ihp-sg13g2/titlis_lac/base/6_final.gds"
