# SYNTHESIS
# gatesyn runs tools/gatesyn/synth.tcl, which reads its inputs from the environment.
SYNTH_TOOL = gatesyn
SYNTHESIZE = SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SRAM=$(SRAM) SYNTH_RING=$(RING_MODULE) SYNTH_DEFINES="$(DESIGN_DEFINES)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_OUT=$(1) \
	$(PIN) gatesyn tools/gatesyn/synth.tcl > $(1)/synth.log 2>&1 \
	|| (tail -40 $(1)/synth.log; false)

# SPARE CELL MAPPING
# gatesyn maps the ECO's logic cone onto the spare types with tools/gatesyn/remap.tcl, which
# reads the cone, the types and its output from the environment that scripts/eco_remap.py sets.
REMAP_SYNTHESIZE = $(PIN) gatesyn tools/gatesyn/remap.tcl

# PLACE AND ROUTE
# laypnr takes the place of openroad in the stock flow.
LAYOUT_EXE = /usr/local/bin/laypnr

# EQUIVALENCE
# SPARE_MAP in the environment names the spare flops in use and their registers.
EQUIVALENCE = EQUIV_SRAM=$(SRAM) EQUIV_DEFINES="$(DESIGN_DEFINES)" $(PIN) tools/eqcheck/run.sh

# Passes on a log whose run found a difference or gave up its search, with one of the given
# registers among its suspects, and fails on a pass, a refused input or a crash.
EQUIVALENCE_DIFFERED = tools/eqcheck/differed.sh

# SIMULATION
# poppy runs the project's own four-state testbenches, given the run's folder first.
SIMULATE = tools/poppy/sim.sh

# poppy runs a bench whose design starts from two-state values drawn from a seed, given the
# run's folder, the top, the seed and the design's module first.
SIMULATE_RANDOM_START = tools/poppy/random_start.sh

# FILES AND COMMANDS
# Stamps and the CI's tool check name these through the variables alone.
SYNTH_INPUTS = tools/gatesyn/synth.tcl
REMAP_INPUTS = tools/gatesyn/remap.tcl
EQUIVALENCE_INPUTS = tools/eqcheck/run.sh scripts/spare_netlist.py
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy
