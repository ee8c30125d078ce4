# The compact derivative's ECO revision: the overrun change of the specification's ECO revision section, wired in
# metal and via layers from the spare pool and the gates that the change leaves unused in the
# base revision's final layout. Same limits, outline, pin map and base layers.
include = ["signoff/titlis_lac_compact.limits.toml", "signoff/titlis_lac_compact.power.toml", "signoff/titlis_lac_compact.common.toml"]
name = "titlis_lac_compact_eco"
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

