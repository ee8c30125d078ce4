# The compact derivative's ECO revision: the overrun change of the specification's ECO revision section, wired in
# metal and via layers from the spare pool and the gates that the change leaves unused in the
# base revision's final layout. Same limits, outline, pin map and base layers.
include = ["signoff/titlis_lac_compact.limits.toml", "signoff/titlis_lac_compact.power.toml", "signoff/titlis_lac_compact.common.toml"]
name = "titlis_lac_compact_eco"
design = "compact/eco_design.json"

# PATIENCE
# The check against the RTL waits for cores behind the netlist simulations' bench builds, each
# of which holds its cores for 15 to 20 minutes. In whole runs of the repaired design its read
# of the RTL ended 20 to 56 minutes after the check began (8 s alone) and its small proofs
# waited up to 27 minutes each, and two whole runs of release 1.4.1 ran it out of its time.
# Sixteen times its time-outs covers the longest of these waits several times over.
patience = 16

# FILES
[files]
synth = "build/compact/eco/synth/titlis_lac.v"
def = "build/compact/place/results/ihp-sg13g2/titlis_lac/eco/6_final.def"
gds = "build/compact/place/results/ihp-sg13g2/titlis_lac/eco/6_final.gds"

# FROZEN
# The base revision's final layout is the start. The lost-block counter's flops are spare
# flops that are already sinks of the tree and links of the chains, so the tree stays whole.
# Only the signal layers Metal1 to Metal5 and the vias between them may change, so the grid's
# layers are frozen besides the base layers.
[frozen]
start = "build/compact/place/results/ihp-sg13g2/titlis_lac/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change on the base revision's base layers: the spares' tie nets and pins are on Metal1, and the router reaches Metal5; TopVia1, TopMetal1 and the grid stay"

# ECO TARGETS
# The specification allows 150 added and 300 moved cells; a change in metal alone adds and
# moves none.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

