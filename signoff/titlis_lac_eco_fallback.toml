# The fallback of the ECO revision: the same overrun change on every layer, wired on free spares
# of each cell's type within reach first and on added cells for the rest.
include = ["signoff/titlis_lac.limits.toml", "signoff/titlis_lac.power.toml", "signoff/titlis_lac_eco.common.toml"]
name = "titlis_lac_eco_fallback"
design = "eco/design.json"

# PATIENCE
# The check against the RTL waits for cores behind the netlist simulations' bench builds, each
# of which holds its cores for 15 to 20 minutes. In whole runs of the repaired design its read
# of the RTL ended 20 to 56 minutes after the check began (8 s alone) and its small proofs
# waited up to 27 minutes each, and two whole runs of release 1.4.1 ran it out of its time.
# Sixteen times its time-outs covers the longest of these waits several times over.
patience = 16

# FILES
[files]
synth = "build/eco/synth/titlis_lac.v"
def = "build/place/results/ihp-sg13g2/titlis_lac/eco_fallback/6_final.def"
gds = "build/place/results/ihp-sg13g2/titlis_lac/eco_fallback/6_final.gds"

# FROZEN
# The lost-block counter's flops are spare flops, already sinks of the tree.
[frozen]
start = "build/place/results/ihp-sg13g2/titlis_lac/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO revision keeps the base revision's ports, pins, outline and clock tree"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
