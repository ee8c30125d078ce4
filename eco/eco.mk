ifndef ECO_RULES
ECO_RULES = 1

# OVERRUN ECO
# The second revision, titlis_lac_eco. Its RTL and bench are the base revision's with the
# patches below applied to a copy, and its layout is the base revision's final database with
# the changed logic copied in by eco/apply.tcl.
ECO_TOP = $(DESIGN)_eco
ECO_BUILD = $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)
ECO_DESIGN = $(if $(filter titlis_lac,$(DESIGN)),eco/design.json,compact/eco_design.json)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_BASE_SOURCES = $(wildcard rtl/*.sv tb/*.sv model/*.sv)

# CLOCK LEAVES AND SCAN
# The new flops join the leaves of the free-running sample clock that clock the ring_write
# pointers, and the scan chain after commit_pointer[3] (doc/spec.rst, ECO revision). The
# leaves are found in the base layout, whose tree names them anew in each build.
ECO_CLOCK_PORT = sample_clk
ECO_CLOCK_REGISTERS = u_ring_write.commit_pointer* u_ring_write.done_pointer* u_ring_write.commit_step*
ECO_SCAN_AFTER = u_ring_write.commit_pointer[3]$$_DFF_PN0_
ECO_SCAN_PEERS = 0 1 2 3

.PHONY: eco-source eco-synth eco-layout eco-gds
eco-source: $(ECO_SOURCE)/applied

# PATCHED SOURCES
$(ECO_BUILD)/source.sum: FORCE
	$(call stamp,$(ECO_BASE_SOURCES) $(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The reference for the ECO's equivalence and sign-off; its gates are copied into the layout
# only where the base revision has nothing equal.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FLOW_SDC) $(SYNTH_INPUTS),$(SYNTH_PARAMETERS))

$(ECO_SYNTH_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sum
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints
	$(call SYNTHESIZE,$(ECO_SYNTH_DIR))
	python3 scripts/count_cells.py $@ --liberty $(SLOW_LIB) | tee $(ECO_SYNTH_DIR)/cells.txt

# EDITS
# The changed inputs of registers and macros, and the gates that feed them, found by random
# simulation of both netlists between registers.
ECO_EDITS = $(ECO_BUILD)/edits.tcl
ECO_LIBERTY = --liberty $(SLOW_LIB) --liberty $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

$(ECO_BUILD)/edits.sum: $(ECO_SYNTH_NETLIST) $(FINAL_GDS) FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) scripts/eco_diff.py)

$(ECO_EDITS): $(ECO_BUILD)/edits.sum
	$(PIN) python3 scripts/eco_diff.py --base $(FINAL_NETLIST) --new $(ECO_SYNTH_NETLIST) $(ECO_LIBERTY) \
		--hold scan_en=0 --hold scan_mode=0 --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 \
		--inserted-port scan_out --spare 'spare_*' --tcl $@ --report $(ECO_BUILD)/edits.txt

include eco/remap.mk
include eco/spare_map_cases.mk

# LAYOUT
# The edits on the base revision's final database, then the timing ECO and the final stage of
# the flow, as a flow variant of its own. The revision is built in metal alone, from the spare
# pool and the gates that the change leaves unused. ECO_VARIANT=fallback builds the same change
# on every layer, wiring free spares of a cell's type within reach first and adding the rest
# (specification, ECO readiness).
ECO_VARIANT ?= metal
ifeq ($(ECO_VARIANT),metal)
ECO_FLOW_VARIANT = eco
ECO_SPARES = only
ECO_APPLIED_EDITS = $(ECO_SPARE_EDITS)
ECO_TIMING = eco/spare_timing.tcl
# On the released design the metal-only repair also mends the base gates and nets of a late
# path, buffers drive-1 gates with four loads or more, and splits far loads off slow nets
# (spare_timing.tcl). The derivative's metal-only revision of release 1.5 was built and signed
# off without these.
ECO_REPAIR_BASE = $(if $(filter titlis_lac,$(DESIGN)),1)
ECO_CONFIG = signoff/$(ECO_TOP).toml
else
ECO_FLOW_VARIANT = eco_fallback
ECO_SPARES = first
ECO_APPLIED_EDITS = $(ECO_EDITS)
ECO_TIMING = eco/timing.tcl
# On the released design the fallback's repair first hands the change's far gates on a base net
# to a buffer beside its driver (timing.tcl).
ECO_REPAIR_BASE = $(if $(filter titlis_lac,$(DESIGN)),1)
ECO_CONFIG = signoff/$(ECO_TOP)_fallback.toml
endif
ECO_SPARE_REACH = 60
ECO_APPLY_ENV = ECO_START_DB=$(abspath $(PLACE_RESULTS)/6_final.odb) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	ECO_CLOCK_PORT=$(ECO_CLOCK_PORT) ECO_CLOCK_REGISTERS='$(ECO_CLOCK_REGISTERS)' ECO_SCAN_AFTER='$(ECO_SCAN_AFTER)' \
	ECO_BASE_CHAINS=$(abspath $(SCAN_CHAINS)) ECO_SCAN_PEERS="$(ECO_SCAN_PEERS)"
ECO_FLOW = $(FLOW) FLOW_VARIANT=$(ECO_FLOW_VARIANT)
ECO_RESULTS = $(PLACE_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO_FLOW_VARIANT)
ECO_ROUTED = $(ECO_RESULTS)/5_route.odb
ECO_TIMED = $(ECO_RESULTS)/5_4_eco.odb
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_STAMPS = $(BUILD)/stamps/$(ECO_FLOW_VARIANT)
eco-layout: $(ECO_TIMED)
eco-gds: $(ECO_FINAL_GDS)

$(ECO_STAMPS)-apply.sum: $(ECO_APPLIED_EDITS) FORCE
	$(call stamp,$(ECO_APPLIED_EDITS) $(PLACE_RESULTS)/6_final.odb eco/apply.tcl eco/eco.mk flow/route.mk tools/tools.mk,$(ECO_VARIANT) $(ECO_SPARE_REACH) $(ECO_SPARE_WITHHOLD))

# Each stage removes its own outputs alone, so that later stages whose inputs come out the
# same stay valid.
$(ECO_ROUTED): $(ECO_STAMPS)-apply.sum
	rm -f $(ECO_RESULTS)/5_route* $(ECO_RESULTS)/5_eco* $(ECO_RESULTS)/scan_chains.txt \
		$(ECO_RESULTS)/spare_map.txt $(ECO_RESULTS)/eco_cells.txt
	mkdir -p $(ECO_RESULTS)
	cp $(PLACE_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ECO_APPLY_ENV) ECO_EDITS=$(abspath $(ECO_APPLIED_EDITS)) ECO_SPARES=$(ECO_SPARES) \
		ECO_SPARE_WITHHOLD='$(ECO_SPARE_WITHHOLD)' \
		$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/apply.tcl) RUN_LOG_NAME_STEM=5_eco_apply
	test -f $@

# A BAND WITHOUT A SPARE TYPE
# With the channel band's a22oi_1 spares held back, the metal-only stage must stop and name
# that band and type.
ECO_CASE_VARIANT = eco_spare_case
ECO_CASE_RESULTS = $(PLACE_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO_CASE_VARIANT)
ECO_CASE_LOG = $(PLACE_DIR)/logs/ihp-sg13g2/$(TOP)/$(ECO_CASE_VARIANT)/5_eco_apply.log
.PHONY: eco-spare-cases
eco-spare-cases: $(ECO_SPARE_EDITS) $(FINAL_GDS)
	rm -rf $(ECO_CASE_RESULTS) $(dir $(ECO_CASE_LOG))
	mkdir -p $(ECO_CASE_RESULTS)
	cp $(PLACE_RESULTS)/5_route.sdc $(ECO_CASE_RESULTS)/
	status=0; $(ECO_APPLY_ENV) ECO_EDITS=$(abspath $(ECO_SPARE_EDITS)) ECO_SPARES=only \
		ECO_SPARE_WITHHOLD='channel:sg13g2_a22oi_1 east:sg13g2_a22oi_1' \
		$(FLOW) FLOW_VARIANT=$(ECO_CASE_VARIANT) run RUN_SCRIPT=$(abspath eco/apply.tcl) \
		RUN_LOG_NAME_STEM=5_eco_apply > /dev/null 2>&1 || status=$$?; \
	grep 'ECO: the' $(ECO_CASE_LOG); \
	test $$status -ne 0 && grep -q 'ECO: the \(channel\|east\) band has no free sg13g2_a22oi_1 left for' $(ECO_CASE_LOG)

$(ECO_STAMPS)-timing.sum: $(ECO_ROUTED) FORCE
	$(call stamp,$(ECO_ROUTED) $(ECO_TIMING) $(FLOW_SDC),$(ECO_REPAIR_BASE))

$(ECO_TIMED): $(ECO_STAMPS)-timing.sum
	rm -f $(ECO_RESULTS)/5_4_*
	ECO_REPAIR_BASE=$(ECO_REPAIR_BASE) $(ECO_FLOW) run RUN_SCRIPT=$(abspath $(ECO_TIMING)) RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

$(ECO_STAMPS)-final.sum: $(ECO_TIMED) FORCE
	$(call stamp,$(ECO_TIMED) flow/route.mk $(READBACK_FILES))

$(ECO_FINAL_GDS): $(ECO_STAMPS)-final.sum
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_TIMED) $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(call readback,$(ECO_FINAL_DEF),$(PLACE_DIR)/reports/ihp-sg13g2/$(TOP)/$(ECO_FLOW_VARIANT)/readback)
	$(ECO_FLOW) do-gds

# EQUIVALENCE
# The ECO's final netlist, scan stitched, against the patched RTL, as the CI job does for the
# base revision's placed netlist. The spare flops in use take the names of their registers
# from the map that the ECO stage writes beside its results.
ECO_EQUIV_DIR = $(ECO_BUILD)/equiv_$(ECO_FLOW_VARIANT)
ECO_SPARE_MAP ?= $(ECO_RESULTS)/spare_map.txt
eco-equiv: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/inputs.sum: $(ECO_FINAL_GDS) FORCE
	$(call stamp,$(ECO_FINAL_NETLIST) $(ECO_SPARE_MAP) $(ECO_RTL_FILES) $(EQUIVALENCE_INPUTS))

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR)/inputs.sum
	rm -f $@
	SPARE_MAP=$(ECO_SPARE_MAP) $(EQUIVALENCE) $(ECO_EQUIV_DIR)/run $(ECO_FINAL_NETLIST) $(ECO_SYNTH_DIR)/stages $(ECO_RTL_FILES)
	touch $@

# SIGN-OFF OF THE ECO REVISION
# The sign-off command with the revision's configuration, the own checks on its layout, the
# scan shift through every chain of its netlist, its four-state reset simulation, the outline
# and scan check of its layout, and the equivalence job.
ECO_SIGNOFF_DIR = $(BUILD)/signoff-$(ECO_FLOW_VARIANT)
ECO_OWN_DIR = $(BUILD)/own/$(ECO_FLOW_VARIANT)
.PHONY: eco-equiv
signoff-eco: $(ECO_FINAL_GDS)
	failed=0; \
	$(PIN) signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory own-checks REVISION_DEF=$(ECO_FINAL_DEF) REVISION_GDS=$(ECO_FINAL_GDS) \
		REVISION_SIGNOFF=$(ECO_SIGNOFF_DIR) REVISION_OUT=$(ECO_OWN_DIR) || failed=1; \
	python3 scripts/check_floorplan.py $(ECO_FINAL_DEF) --routed --config $(FLOW_CONFIG) \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF) || failed=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
		OWNSIM_DIR=$(ECO_OWN_DIR) || failed=1; \
	python3 scripts/xsim.py --design $(ECO_DESIGN) --netlist synth=$(ECO_SYNTH_NETLIST) \
		--netlist final=$(ECO_FINAL_NETLIST) $(addprefix --model ,$(CELL_MODELS)) \
		--simulator "$(PIN) $(SIMULATE)" --out $(ECO_OWN_DIR)/xsim || failed=1; \
	$(MAKE) --no-print-directory eco-equiv || failed=1; \
	test $$failed -eq 0

# STOP SWEEP
# Review row A3: STOPs steered to every cycle from six before to six after the opening of the
# first dropped block and of the first block after a gap, on the patched RTL from a random start
# for each seed. The sweep's top watches the capture control, which the sign-off bench may not,
# so it runs here and not among the sign-off runs.
STOP_SWEEP_SEEDS = 1 2 3 4
STOP_SWEEP_DIR = $(ECO_BUILD)/stop-sweep
STOP_SWEEP = python3 scripts/stop_sweep.py --design $(ECO_DESIGN) --bench tb/titlis_lac_sweep_tb.sv \
	--top titlis_lac_sweep_tb $(addprefix --model ,$(CELL_MODELS)) --seeds $(STOP_SWEEP_SEEDS) \
	--simulator "$(PIN) $(SIMULATE_RANDOM_START)"
.PHONY: eco-stop-sweep eco-stop-sweep-cases
eco-stop-sweep: $(ECO_SOURCE)/applied
	$(STOP_SWEEP) --source $(ECO_SOURCE) --out $(STOP_SWEEP_DIR)

# A copy whose valid_pairs takes the keep decision of the cycle before stop_pad must fail the
# sweep from every seed, in the runs whose STOP acted in an opening cycle and on their sample
# count alone.
STOP_SWEEP_CASE = $(ECO_BUILD)/stop-sweep-case
eco-stop-sweep-cases: $(ECO_SOURCE)/applied
	rm -rf $(STOP_SWEEP_CASE)
	mkdir -p $(STOP_SWEEP_CASE)/source
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(STOP_SWEEP_CASE)/source/
	patch -s -d $(STOP_SWEEP_CASE)/source -p1 < tests/cases/eco_stop_keep_late.patch
	$(STOP_SWEEP) --source $(STOP_SWEEP_CASE)/source --out $(STOP_SWEEP_CASE)/runs --expect-failure

# THE FALLBACK AND THE ECO'S OWN CASES
signoff-eco-fallback:
	$(MAKE) --no-print-directory signoff-eco ECO_VARIANT=fallback

eco-cases:
	scripts/run_checks.sh eco-remap-cases eco-spare-cases eco-stop-sweep eco-stop-sweep-cases

# HAND-OFF VIEWS OF BOTH REVISIONS
views-all: $(FINAL_GDS) $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views VIEWS_REVISION=$(ECO_TOP) VIEWS_FINAL=$(ECO_RESULTS)/6_final
	$(if $(filter titlis_lac,$(DESIGN)),$(MAKE) --no-print-directory views-cases)

endif
