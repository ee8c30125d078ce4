# The fallback of the compact derivative's ECO revision: the same overrun change on every layer, wired on free spares
# of each cell's type within reach first and on added cells for the rest.
include = ["signoff/titlis_lac_compact.limits.toml", "signoff/titlis_lac_compact.power.toml", "signoff/titlis_lac_compact.common.toml"]
name = "titlis_lac_compact_eco_fallback"
design = "compact/eco_design.json"

# PATIENCE
# The check against the RTL shares a whole run's cores with the netlist simulations. In such a
# run on the repaired RTL its read of the RTL took 36 to 56 minutes (8 s alone), and the proof
# that followed was cut to a conflict limit of 100, at patience 4 as well. Sixteen gives its
# time-outs four times that room.
patience = 16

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
