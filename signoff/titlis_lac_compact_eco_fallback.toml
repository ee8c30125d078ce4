# The fallback of the compact derivative's ECO revision: the same overrun change on every layer, wired on free spares
# of each cell's type within reach first and on added cells for the rest.
include = ["signoff/titlis_lac_compact.limits.toml", "signoff/titlis_lac_compact.power.toml", "signoff/titlis_lac_compact.common.toml"]
name = "titlis_lac_compact_eco_fallback"
design = "compact/eco_design.json"

# PATIENCE
# The check against the RTL runs beside the other checks of a whole run and ran out of its
# time (a second read of the RTL, its proof cut to a conflict limit of 100) after about 99
# minutes under the load of a release run, where it needs about 130 s alone.
patience = 4

# FILES
[files]
synth = "build/compact/eco/synth/titlis_lac.v"
def = "build/compact/place/results/ihp-sg13g2/titlis_lac/eco_fallback/6_final.def"
gds = "build/compact/place/results/ihp-sg13g2/titlis_lac/eco_fallback/6_final.gds"

# FROZEN
# The lost-block counter's flops are spare flops, already sinks of the tree.
[frozen]
start = "build/compact/place/results/ihp-sg13g2/titlis_lac/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO revision keeps the base revision's ports, pins, outline and clock tree"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
