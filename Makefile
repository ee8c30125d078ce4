PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# DESIGNS
# DESIGN=titlis_lac_compact builds the compact derivative, on four 512x32 macros, in a build
# folder of its own. Both designs have the top titlis_lac.
DESIGN ?= titlis_lac
TOP = titlis_lac
ifeq ($(DESIGN),titlis_lac)
BUILD = build
DESIGN_FILE = design.json
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
RING_MODULE = ring_sram
DESIGN_DEFINES =
FLOW_CONFIG = flow/config.mk
FLOORPLAN_SCRIPT = flow/floorplan.py
DESIGN_FLOW_FILES =
else ifeq ($(DESIGN),titlis_lac_compact)
BUILD = build/compact
DESIGN_FILE = compact/design.json
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
RING_MODULE = ring_sram_pair
DESIGN_DEFINES = RING_FOUR_MACROS
FLOW_CONFIG = compact/config.mk
FLOORPLAN_SCRIPT = compact/floorplan.py
DESIGN_FLOW_FILES = $(wildcard compact/*.mk compact/*.tcl compact/*.py)
SPARE_CASE_GATE = spare_channel_0_general_3
SPARE_CASE_MISSING = spare_channel_9_general_flop_99
else
$(error unknown DESIGN $(DESIGN))
endif

export SRAM_MACRO = $(SRAM)

CPUS ?= 0-7
PIN = taskset -c $(CPUS)
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOW_SDC = constraints/titlis_lac.sdc
RTL_FILES ?= $(shell python3 scripts/design_files.py $(DESIGN_FILE))

include tools/tools.mk

.PHONY: all synth place cts route eco gds layout routed-picture signoff place-check crossings picture equiv early FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the checksum of its inputs changes, whatever their dates. The stamp
# file is rewritten only when the checksum differs, so make sees a new date only then. Each
# make process writes its own draft, so that targets run side by side in one clone never
# take each other's.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# SYNTHESIS
# TRIGGER_STAGES=N overrides the size parameter in this run alone.
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_PARAMETERS = $(if $(TRIGGER_STAGES),TRIGGER_STAGES=$(TRIGGER_STAGES))
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_INPUTS),$(SYNTH_PARAMETERS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(call SYNTHESIZE,$(SYNTH_DIR))
	python3 scripts/count_cells.py $@ --liberty $(SLOW_LIB) | tee $(SYNTH_DIR)/cells.txt

# FLOORPLAN AND PLACEMENT
# The stock flow runs each step unconditionally here; the stamp decides whether to run at all.
PLACE_DIR = $(BUILD)/place
PLACE_RESULTS = $(PLACE_DIR)/results/ihp-sg13g2/$(TOP)/base
PLACED = $(PLACE_RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF = $(PLACE_RESULTS)/3_6_place_repair_timing.def
PLACED_NETLIST = $(PLACE_RESULTS)/3_6_place_repair_timing.v
PLACE_REPORTS = $(PLACE_DIR)/reports/ihp-sg13g2/$(TOP)/base
PLACE_LOGS = $(PLACE_DIR)/logs/ihp-sg13g2/$(TOP)/base
FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) BUILD_DIR=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=8
place: $(PLACED)

ROUTE_FILES = flow/route.mk flow/clock_tree.tcl flow/cts_post.tcl flow/global_route_post.tcl flow/detail_route_pre.tcl flow/eco_timing.tcl
PLACE_FILES = $(filter-out $(ROUTE_FILES),$(wildcard flow/*)) $(DESIGN_FLOW_FILES)

$(PLACE_DIR)/inputs.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_SDC) $(PLACE_FILES) tools/tools.mk)

# Each stage removes its own outputs alone. The later stages' outputs stay until their own
# inputs change, so that make's view of them holds while it runs.
$(PLACED): $(PLACE_DIR)/inputs.sum
	rm -f $(PLACE_RESULTS)/[123]_* $(PLACE_LOGS)/[123]_* $(PLACE_REPORTS)/[123]_*
	python3 $(FLOORPLAN_SCRIPT) $(SYNTH_NETLIST) --liberty $(SLOW_LIB) --lef $(SRAM_LEF) \
		--make $(PLACE_DIR)/floorplan.mk --tcl $(PLACE_DIR)/floorplan_plan.tcl | tee $(PLACE_DIR)/floorplan.txt
	$(FLOW) do-yosys do-1_synth
	$(FLOW) do-floorplan
	$(FLOW) do-place
	$(FLOW) do-3_6_place_repair_timing
	for stage in 3_5_place_dp 3_6_place_repair_timing; do \
		python3 scripts/timing_summary.py $(PLACE_REPORTS)/$${stage}_setup_endpoints_slow.rpt \
			> $(PLACE_REPORTS)/$${stage}_timing_summary.txt; done
	cat $(PLACE_REPORTS)/*_timing_summary.txt

# CLOCK TREES
# The trees start from the repaired placement, which the stock flow would leave behind.
CTS_DONE = $(PLACE_RESULTS)/4_cts.odb
cts: $(CTS_DONE)

$(BUILD)/stamps/cts.sum: $(PLACED) FORCE
	$(call stamp,$(PLACED) $(FLOW_SDC) flow/route.mk flow/clock_tree.tcl flow/cts_post.tcl tools/tools.mk)

$(CTS_DONE): $(BUILD)/stamps/cts.sum
	rm -f $(PLACE_RESULTS)/4_*
	cp $(PLACED) $(PLACE_RESULTS)/3_place.odb
	$(FLOW) do-cts

# ROUTING
# Any overflow left by global routing stops the run, so detailed routing starts only from a clean one.
GRT_DONE = $(PLACE_RESULTS)/5_1_grt.odb
ROUTED = $(PLACE_RESULTS)/5_route.odb
route: $(ROUTED)

$(BUILD)/stamps/grt.sum: $(CTS_DONE) FORCE
	$(call stamp,$(CTS_DONE) flow/route.mk flow/global_route_setup.tcl flow/global_route_post.tcl flow/tracks.tcl)

$(GRT_DONE): $(BUILD)/stamps/grt.sum
	rm -f $(PLACE_RESULTS)/5_1_*
	$(FLOW) do-5_1_grt
	python3 scripts/route_overflow.py $(PLACE_LOGS)/5_1_grt.log || { mv $@ $(@:.odb=-overflow.odb); false; }

$(BUILD)/stamps/drt.sum: $(GRT_DONE) FORCE
	$(call stamp,$(GRT_DONE) flow/route.mk flow/detail_route_pre.tcl)

$(ROUTED): $(BUILD)/stamps/drt.sum
	rm -f $(PLACE_RESULTS)/5_2_* $(PLACE_RESULTS)/5_3_* $(PLACE_RESULTS)/5_route*
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# TIMING ECO
# Drivers on the paths that miss setup at the slow corner, or come within 0.1 ns of it, are
# sized up on the routed database, and only their nets are routed again.
ECO_DB = $(PLACE_RESULTS)/5_4_eco.odb
eco: $(ECO_DB)

$(BUILD)/stamps/eco.sum: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) $(FLOW_SDC) flow/route.mk flow/eco_timing.tcl flow/global_route_setup.tcl tools/tools.mk)

$(ECO_DB): $(BUILD)/stamps/eco.sum
	rm -f $(PLACE_RESULTS)/5_4_*
	$(FLOW) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

# DEF READ BACK
# Sign-off reads the final DEF. Read back and extracted, a net whose paths, as the router wrote
# them, touch the paths before them only at their ends can come out with a pin apart from the
# rest of the net, which sign-off takes as partial parasitics (one spare tie net of release 1.5).
# The DEF is read back and extracted as sign-off does (scripts/def_extract.tcl); each net with a
# pin apart (scripts/spef_open.py) has its paths put in an order in which every path starts on
# the wiring before it, with the same shapes (scripts/def_order_paths.py), and the DEF is read
# back again. The stage fails if a pin is still apart or a step cannot run.
READBACK_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)
READBACK_FILES = scripts/def_extract.tcl scripts/spef_open.py scripts/def_order_paths.py
READBACK_EXTRACT = LEFS="$(READBACK_LEFS)" RCX_RULES=$(VIEWS_RCX_RULES) $(PIN) openroad -no_splash -exit scripts/def_extract.tcl
define readback
	rm -rf $(2)
	mkdir -p $(2)
	DEF_IN=$(1) SPEF_OUT=$(2)/read.spef $(READBACK_EXTRACT) > $(2)/read.log
	status=0; python3 scripts/spef_open.py $(2)/read.spef --nets $(2)/nets.txt > $(2)/read.txt || status=$$?; \
		cat $(2)/read.txt; test $$status -le 1
	if test -s $(2)/nets.txt; then \
		python3 scripts/def_order_paths.py $(1) $(2)/ordered.def --nets $(2)/nets.txt && mv $(2)/ordered.def $(1) && \
		DEF_IN=$(1) SPEF_OUT=$(2)/reread.spef $(READBACK_EXTRACT) > $(2)/reread.log && \
		python3 scripts/spef_open.py $(2)/reread.spef; fi
endef

# The read-back check on a net with a pin apart and on a cut file, and the ordering on a net
# whose paths do not touch, each of which must fail.
.PHONY: readback-cases
readback-cases:
	mkdir -p $(BUILD)
	status=0; python3 scripts/spef_open.py tests/cases/spef_pin_apart.spef > $(BUILD)/readback_apart.txt || status=$$?; \
		cat $(BUILD)/readback_apart.txt; test $$status -eq 1 && grep -q '^FAIL  tie_net: pins in 2 parts' $(BUILD)/readback_apart.txt \
		&& ! grep -q whole_net $(BUILD)/readback_apart.txt
	status=0; python3 scripts/spef_open.py tests/cases/spef_cut.spef > $(BUILD)/readback_cut.txt || status=$$?; \
		cat $(BUILD)/readback_cut.txt; test $$status -eq 2 && grep -q 'has no \*END' $(BUILD)/readback_cut.txt
	status=0; python3 scripts/def_order_paths.py tests/cases/def_paths_apart.def $(BUILD)/readback_order.def \
		--nets tests/cases/def_paths_apart.nets > $(BUILD)/readback_order.txt || status=$$?; \
		cat $(BUILD)/readback_order.txt; test $$status -eq 2 && grep -q 'touch none of the others' $(BUILD)/readback_order.txt

# FINAL LAYOUT
# The final database, DEF, netlist and SPEF, and the GDS merged with the SRAMs' own.
FINAL_DEF = $(PLACE_RESULTS)/6_final.def
FINAL_GDS = $(PLACE_RESULTS)/6_final.gds
gds layout: $(FINAL_GDS)

$(BUILD)/stamps/final.sum: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) flow/route.mk $(READBACK_FILES))

# The stock finish would copy 5_route.odb as its density fill, which this flow leaves out,
# so the ECO's database takes that place.
$(FINAL_GDS): $(BUILD)/stamps/final.sum
	rm -f $(PLACE_RESULTS)/6_*
	cp $(ECO_DB) $(PLACE_RESULTS)/6_1_fill.odb
	$(FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(call readback,$(FINAL_DEF),$(PLACE_REPORTS)/readback)
	$(FLOW) do-gds

# ROUTED PICTURE
routed-picture: $(BUILD)/routed.png

$(BUILD)/routed.png: $(FINAL_GDS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ \
		$(PIN) openroad -no_splash -exit scripts/picture.tcl

# HAND-OFF VIEWS
# The views of one revision, built from its final layout: GDS, netlist, LEF abstract, Liberty
# and SPEF at the slow, typical and fast corners, and an SDC for each mode. The base revision's
# come from this flow. The ECO revision's stage runs the same target on its own files, as in
#   $(MAKE) views VIEWS_REVISION=titlis_lac_eco VIEWS_FINAL=<its results>/6_final
# where VIEWS_ODB, VIEWS_DEF and VIEWS_GDS may also be set one by one. The base revision's views
# must exist first, since its abstract is the reference for every revision's outline and pins.
# The netlist is written from the database with its antenna diodes, which the SPEF names, so no
# .v is taken from the flow.
VIEWS_REVISION ?= $(DESIGN)
VIEWS_TOP ?= $(TOP)
VIEWS_FINAL ?= $(PLACE_RESULTS)/6_final
VIEWS_ODB ?= $(VIEWS_FINAL).odb
VIEWS_DEF ?= $(VIEWS_FINAL).def
VIEWS_GDS ?= $(VIEWS_FINAL).gds
VIEWS_DIR ?= $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_REFERENCE ?= $(BUILD)/views/$(DESIGN)/$(DESIGN).lef
VIEWS_THREADS ?= 2
VIEWS_STEM = $(VIEWS_DIR)/$(VIEWS_REVISION)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_LAYOUT = $(PIN) $(LAYOUT_EXE) -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_FILES = flow/views_layout.tcl flow/views_liberty.tcl flow/views_sdc.tcl \
	scripts/check_timing_views.py scripts/compare_views.py
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corner libraries. The cells' views are the flow platform's, as in the layout and sign-off,
# because the PDK's own copy is a later revision with other tables. The SRAM's fast view is
# characterized at -55 C, the cells' at -40 C.
VIEWS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_SRAM = $(KIT)/sg13g2_sram/lib/$(SRAM)
VIEWS_LIBS_slow = $(VIEWS_CELLS)_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ = $(VIEWS_CELLS)_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast = $(VIEWS_CELLS)_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

VIEWS_SPEFS = $(VIEWS_STEM)_slow.spef $(VIEWS_STEM)_typ.spef $(VIEWS_STEM)_fast.spef
VIEWS_LIBERTY = $(VIEWS_STEM)_slow.lib $(VIEWS_STEM)_typ.lib $(VIEWS_STEM)_fast.lib
VIEWS_SDC = $(VIEWS_STEM)_func.sdc $(VIEWS_STEM)_shift.sdc
VIEWS = $(VIEWS_STEM).gds $(VIEWS_STEM).v $(VIEWS_STEM).lef $(VIEWS_SPEFS) $(VIEWS_LIBERTY) \
	$(VIEWS_SDC) $(VIEWS_DIR)/outline.txt
.PHONY: views views-cases
views: $(VIEWS)

$(VIEWS_DIR)/inputs.sum: $(VIEWS_GDS) FORCE
	$(call stamp,$(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(FLOW_SDC) $(VIEWS_FILES) tools/tools.mk \
		$(VIEWS_LIBS_slow) $(VIEWS_LIBS_typ) $(VIEWS_LIBS_fast) $(VIEWS_RCX_RULES),$(VIEWS_REVISION))

$(VIEWS_STEM).gds: $(VIEWS_DIR)/inputs.sum
	cp $(VIEWS_GDS) $@

# Netlist, abstract and parasitics
$(VIEWS_STEM).v $(VIEWS_STEM).lef $(VIEWS_SPEFS) &: $(VIEWS_DIR)/inputs.sum
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_STEM).v $(VIEWS_STEM).lef $(VIEWS_SPEFS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST_OUT=$(VIEWS_STEM).v VIEWS_LEF=$(VIEWS_STEM).lef \
	VIEWS_SPEF_STEM=$(VIEWS_STEM) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
		$(VIEWS_LAYOUT) flow/views_layout.tcl > $(VIEWS_LOGS)/layout.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/layout.log; false)
	test -s $(VIEWS_STEM).v && test -s $(VIEWS_STEM).lef

# Timing views, one session a corner
$(VIEWS_DIR)/liberty.sdc: $(VIEWS_DIR)/inputs.sum
	grep -v '^ *set_driving_cell' $(FLOW_SDC) > $@

$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_DIR)/liberty.sdc
	rm -f $@
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_DIR)/liberty.sdc \
	VIEWS_LIBRARY=$(VIEWS_REVISION)_$* VIEWS_LIBERTY=$@ \
		$(VIEWS_LAYOUT) flow/views_liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/liberty_$*.log; false)
	test -s $@

# Constraints by mode, each read back with the netlist and SPEF at every corner
$(VIEWS_STEM)_%.sdc: $(VIEWS_SPEFS) $(VIEWS_STEM).v
	rm -f $@ $@.failed
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS_SLOW="$(VIEWS_LIBS_slow)" VIEWS_LIBS_TYP="$(VIEWS_LIBS_typ)" \
	VIEWS_LIBS_FAST="$(VIEWS_LIBS_fast)" VIEWS_SPEF_STEM=$(VIEWS_STEM) VIEWS_MODE=$* \
	VIEWS_CONSTRAINTS=$(FLOW_SDC) VIEWS_OUT=$@ \
		$(VIEWS_LAYOUT) flow/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/sdc_$*.log; false)
	status=0; python3 scripts/check_timing_views.py $@ --netlist $(VIEWS_STEM).v --top $(VIEWS_TOP) \
		--timer "$(PIN) sta" --work $(VIEWS_LOGS)/check_$* $(foreach corner,slow typ fast,\
		--corner $(corner)="$(VIEWS_LIBS_$(corner))" --spef $(corner)=$(VIEWS_STEM)_$(corner).spef) \
		> $(VIEWS_LOGS)/check_$*.txt || status=$$?; \
		cat $(VIEWS_LOGS)/check_$*.txt; test $$status -eq 0 || { mv $@ $@.failed; false; }

# Outline and pins against the base revision's abstract
$(VIEWS_DIR)/outline.txt: $(VIEWS_STEM).lef $(VIEWS_REFERENCE) $(VIEWS_DIR)/inputs.sum
	python3 scripts/compare_views.py $(VIEWS_REFERENCE) $(VIEWS_STEM).lef $(VIEWS_DEF) > $@.new \
		|| { cat $@.new; false; }
	mv $@.new $@
	cat $@

# BAD INPUTS OF THE VIEW CHECKS
# Each check must fail, with status 1, on its case: a LEF with trig_out moved by one Metal3
# track, and an SDC that sources the sign-off helper, reads an environment variable and names
# the slow library for its driver.
VIEWS_CASES = $(BUILD)/views/cases
views-cases: $(VIEWS_REFERENCE) $(BUILD)/views/$(DESIGN)/$(DESIGN).v
	mkdir -p $(VIEWS_CASES)
	status=0; python3 scripts/compare_views.py $(VIEWS_REFERENCE) tests/cases/titlis_lac_pin_moved.lef \
		> $(VIEWS_CASES)/pin_moved.txt || status=$$?; cat $(VIEWS_CASES)/pin_moved.txt; \
		test $$status -eq 1 && grep -q '^FAIL .*pin trig_out lacks Metal3' $(VIEWS_CASES)/pin_moved.txt
	status=0; python3 scripts/check_timing_views.py tests/cases/handoff_not_standalone.sdc \
		--netlist $(BUILD)/views/$(DESIGN)/$(DESIGN).v --top $(TOP) --timer "$(PIN) sta" \
		--work $(VIEWS_CASES)/not_standalone --corner slow="$(VIEWS_LIBS_slow)" --corner fast="$(VIEWS_LIBS_fast)" \
		> $(VIEWS_CASES)/not_standalone.txt || status=$$?; cat $(VIEWS_CASES)/not_standalone.txt; \
		test $$status -eq 1 && grep -q 'names the sign-off installation' $(VIEWS_CASES)/not_standalone.txt \
		&& grep -q 'reads an environment variable' $(VIEWS_CASES)/not_standalone.txt \
		&& grep -q 'at fast: READBACK FAILED' $(VIEWS_CASES)/not_standalone.txt

# SIGN-OFF
# From a clean checkout: both revisions to GDS, the feed points for static IR drop, the sign-off
# command on each, the project's own checks of what the command does not measure, the survivors
# of its mutant draw against the proofs, and the hand-off views. The ECO revision's fallback is
# signed off ahead of it, and the ECO's own cases run on the layouts. Every part runs, and the target fails if any did. SIGNOFF_ARGS=--record
# renews the run record.
SIGNOFF_DIR = $(BUILD)/signoff-full
SIGNOFF_ARGS ?=
LEFS = --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF)
.PHONY: signoff-base signoff-eco signoff-eco-fallback eco-cases views-all
signoff:
	scripts/run_checks.sh signoff-base mutant-survivors signoff-eco-fallback signoff-eco eco-cases views-all \
		$(if $(filter titlis_lac,$(DESIGN)),released-defs)

signoff-base: $(FINAL_GDS)
	python3 scripts/power_sources.py $(FINAL_DEF) --out signoff/$(DESIGN).power.toml
	failed=0; \
	$(PIN) signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory own-checks REVISION_DEF=$(FINAL_DEF) REVISION_GDS=$(FINAL_GDS) \
		REVISION_SIGNOFF=$(SIGNOFF_DIR) REVISION_OUT=$(BUILD)/own/$(TOP) || failed=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
		OWNSIM_DIR=$(BUILD)/own/$(TOP) || failed=1; \
	$(MAKE) --no-print-directory xsim || failed=1; \
	test $$failed -eq 0

# RELEASED LAYOUTS
# The released design's base and ECO final DEFs, rebuilt from the working tree, must equal
# release 1.6's, whose digests stand in runs/release_1_6_defs.sha256.
RELEASED_DEFS = runs/release_1_6_defs.sha256
RELEASED_RESULTS = $(PLACE_DIR)/results/ihp-sg13g2/$(TOP)
.PHONY: released-defs
released-defs:
	test "$(DESIGN)" = titlis_lac
	$(MAKE) --no-print-directory gds eco-gds
	$(MAKE) --no-print-directory eco-gds ECO_VARIANT=fallback
	grep -v '^#' $(RELEASED_DEFS) | (cd $(RELEASED_RESULTS) && sha256sum --check --strict -)

# OWN CHECKS OF ONE REVISION
# Routed utilization, clock slew and skew at every corner and mode, TopMetal2, and the scan
# enable's slack in shift mode, from the parasitics that sign-off extracted.
own-checks:
	mkdir -p $(REVISION_OUT)
	failed=0; \
	python3 scripts/utilization.py $(REVISION_DEF) $(LEFS) || failed=1; \
	$(PIN) python3 scripts/clock_check.py $(REVISION_DEF) --sdc $(FLOW_SDC) \
		--spef-dir $(REVISION_SIGNOFF)/parasitics --out $(REVISION_OUT)/clock-check || failed=1; \
	python3 scripts/topmetal2_check.py $(REVISION_GDS) || failed=1; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		SLACK_DEF=$(REVISION_DEF) SLACK_CORNER=$$corner SLACK_SPEF=$(REVISION_SIGNOFF)/parasitics/$$corner.spef \
		SLACK_SDC=$(FLOW_SDC) $(PIN) openroad -no_splash -exit scripts/scan_enable_slack.tcl \
		> $(REVISION_OUT)/scan_enable_$$corner.log 2>&1 || failed=1; \
		grep '^scan_en' $(REVISION_OUT)/scan_enable_$$corner.log || failed=1; \
	done; \
	test $$failed -eq 0

# WORST PATHS OF ONE REVISION
# The five worst setup endpoints of each clock at the slow corner and the worst hold path of
# any corner, as a table for the run record, from the reports that sign-off wrote.
REVISION_SIGNOFF ?= $(SIGNOFF_DIR)
REVISION_OUT ?= $(BUILD)/own/$(TOP)
PATHS_CORNER = slow_1p08V_125C
PATHS = python3 scripts/path_table.py --setup-corner $(PATHS_CORNER) --lef $(SRAM_LEF)
.PHONY: path-table path-table-cases
path-table:
	mkdir -p $(REVISION_OUT)
	$(PIN) $(PATHS) $(REVISION_SIGNOFF) > $(REVISION_OUT)/paths.rst.new || { rm -f $(REVISION_OUT)/paths.rst.new; false; }
	mv $(REVISION_OUT)/paths.rst.new $(REVISION_OUT)/paths.rst
	cat $(REVISION_OUT)/paths.rst

# BAD INPUTS OF THE PATH TABLE
# The table must fail, with status 1, on a sign-off folder that has no timing section, and on
# a setup report whose first launch flop line has lost its cell name.
PATHS_CASES = $(BUILD)/paths/cases
path-table-cases:
	rm -rf $(PATHS_CASES)
	mkdir -p $(PATHS_CASES)/no_timing $(PATHS_CASES)/cut_line/timing/func/$(PATHS_CORNER)
	ln -s $(abspath $(REVISION_SIGNOFF))/layout $(PATHS_CASES)/no_timing/layout
	status=0; $(PIN) $(PATHS) $(PATHS_CASES)/no_timing > $(PATHS_CASES)/no_timing.txt 2>&1 || status=$$?; \
		cat $(PATHS_CASES)/no_timing.txt; \
		test $$status -eq 1 && grep -q '^FAIL  missing timing folder' $(PATHS_CASES)/no_timing.txt
	ln -s $(abspath $(REVISION_SIGNOFF))/layout $(PATHS_CASES)/cut_line/layout
	for corner in $(abspath $(REVISION_SIGNOFF))/timing/func/*; do \
		test $$(basename $$corner) = $(PATHS_CORNER) || ln -s $$corner $(PATHS_CASES)/cut_line/timing/func/; \
	done
	cd $(PATHS_CASES)/cut_line/timing/func/$(PATHS_CORNER) \
		&& ln -s $(abspath $(REVISION_SIGNOFF))/timing/func/$(PATHS_CORNER)/effective.sdc \
		&& ln -s $(abspath $(REVISION_SIGNOFF))/timing/func/$(PATHS_CORNER)/hold.rpt
	sed '0,/\/Q (/{/\/Q (/s/ ([a-z0-9_]*)$$//}' $(REVISION_SIGNOFF)/timing/func/$(PATHS_CORNER)/setup.rpt \
		> $(PATHS_CASES)/cut_line/timing/func/$(PATHS_CORNER)/setup.rpt
	status=0; $(PIN) $(PATHS) $(PATHS_CASES)/cut_line > $(PATHS_CASES)/cut_line.txt 2>&1 || status=$$?; \
		cat $(PATHS_CASES)/cut_line.txt; \
		test $$status -eq 1 && grep -q '^FAIL  .*setup.rpt:[0-9]*: cannot parse path line' $(PATHS_CASES)/cut_line.txt

# PLACEMENT CHECK
place-check: $(PLACED)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --config $(FLOW_CONFIG) \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF)

# ROW CROSSINGS
# Nets that pass each SRAM row, by unit, against the tracks in the row's gaps.
crossings: $(PLACED)
	$(PIN) openroad -python -no_splash -exit scripts/row_crossings.py $(PLACED_DEF) \
		--lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF) \
		--adjust Metal2=0.3 --adjust Metal4=0.05 | tee $(PLACE_DIR)/crossings.txt

# PICTURE
picture: $(PLACE_DIR)/placed.png

$(PLACE_DIR)/placed.png: $(PLACED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
		$(PIN) openroad -no_splash -exit scripts/picture.tcl

# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL.
EQUIV_DIR = $(BUILD)/equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sum: $(PLACED) FORCE
	$(call stamp,$(PLACED_NETLIST) $(RTL_FILES) $(EQUIVALENCE_INPUTS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sum
	rm -f $@
	$(EQUIVALENCE) $(EQUIV_DIR)/run $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)
	touch $@

# EQUIVALENCE WITH RELEASE 1.1
# The synthesized netlist of the working RTL against the RTL of release 1.1, taken from the
# repository's history, with clock gates read as enables. Together with the check above this
# showed that the power changes of release 1.2 keep every register's function. The RTL repairs
# of release 1.5 change that function, so the check and its case stand outside CI and make
# signoff; they run as intended at 84c2468, the last commit with release 1.1's function.
RELEASE_COMMIT = 6ef97cd
RELEASE_DIR = $(BUILD)/release-1.1
RELEASE_EQUIV_DIR = $(BUILD)/release-equiv
.PHONY: release-equiv
release-equiv: $(RELEASE_EQUIV_DIR)/passed

$(RELEASE_DIR)/design.json:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(RELEASE_DIR)

$(RELEASE_EQUIV_DIR)/inputs.sum: $(SYNTH_NETLIST) $(RELEASE_DIR)/design.json FORCE
	$(call stamp,$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIVALENCE_INPUTS),$(RELEASE_COMMIT))

$(RELEASE_EQUIV_DIR)/passed: $(RELEASE_EQUIV_DIR)/inputs.sum
	rm -f $@
	$(EQUIVALENCE) $(RELEASE_EQUIV_DIR)/run $(SYNTH_NETLIST) $(SYNTH_DIR)/stages \
		$(addprefix $(RELEASE_DIR)/,$(shell python3 scripts/design_files.py $(RELEASE_DIR)/design.json))
	touch $@

# A copy of the RTL whose released-block count opens its clock gate without the carry into
# its upper half must fail the check above; the testbench cannot reach that carry. Outside
# CI, since the check may spend its whole time budget before it gives up on such a copy.
RELEASE_CASE_DIR = $(BUILD)/release-equiv-case
.PHONY: release-equiv-cases
release-equiv-cases: RTL_FILES := $(patsubst rtl/%,$(RELEASE_CASE_DIR)/source/rtl/%,$(RTL_FILES))
release-equiv-cases: $(RELEASE_DIR)/design.json
	rm -rf $(RELEASE_CASE_DIR)
	mkdir -p $(RELEASE_CASE_DIR)/source $(RELEASE_CASE_DIR)/synth
	cp -r rtl $(RELEASE_CASE_DIR)/source/
	patch -s -d $(RELEASE_CASE_DIR)/source -p1 < tests/cases/released_carry_enable.patch
	$(call SYNTHESIZE,$(RELEASE_CASE_DIR)/synth)
	status=0; $(EQUIVALENCE) $(RELEASE_CASE_DIR)/run $(RELEASE_CASE_DIR)/synth/$(TOP).v \
		$(RELEASE_CASE_DIR)/synth/stages \
		$(addprefix $(RELEASE_DIR)/,$(shell python3 scripts/design_files.py $(RELEASE_DIR)/design.json)) \
		> $(RELEASE_CASE_DIR)/check.log 2>&1 || status=$$?; \
		grep 'Verdict' $(RELEASE_CASE_DIR)/check.log; \
		test $$status -ne 0 && grep -q 'Verdict: \(NOT EQUIVALENT\|INCONCLUSIVE\)' $(RELEASE_CASE_DIR)/check.log

# A netlist whose gate copy takes its enable from another driver than its gate must be refused
# by the step that folds the copies back for the equivalence check.
.PHONY: gate-copy-cases
gate-copy-cases:
	mkdir -p $(BUILD)/gate-copy-cases
	status=0; python3 scripts/merge_gate_copies.py tests/cases/gate_copy_other_enable.v \
		--out $(BUILD)/gate-copy-cases/folded.v > $(BUILD)/gate-copy-cases/check.txt || status=$$?; \
		cat $(BUILD)/gate-copy-cases/check.txt; \
		test $$status -eq 1 && grep -q '^FAIL  u_unit.u_gate.u_cell_north_2_1/GATE' $(BUILD)/gate-copy-cases/check.txt

# BULK-IN FLOW CONTROL CASE
# After an NRDY the Bulk-IN endpoint sends nothing but ERDY until the host's next ACK. A copy
# whose window is loaded in every cycle but an ACK's keeps its window through the NRDY and sends
# the next block at once; the host's check of the rule must fail the workload run on it.
# NRDY_CASE_PATCH= runs the same case on the RTL as it is, where it must fail.
NRDY_CASE_DIR = $(BUILD)/cases/bulk-in-nrdy
NRDY_CASE_PATCH ?= tests/cases/bulk_in_window_inverted.patch
.PHONY: bulk-in-nrdy-case
bulk-in-nrdy-case:
	python3 scripts/bench_case.py --design $(DESIGN_FILE) $(addprefix --model ,$(CELL_MODELS)) \
		--simulator "$(PIN) $(SIMULATE)" --patch "$(NRDY_CASE_PATCH)" --test workload \
		--expect "Bulk-IN data packet after NRDY with no ACK since" --out $(NRDY_CASE_DIR)

# EARLY SIGN-OFF
# Sign-off empties its own folder, so the stamps stand beside it.
EARLY_DIR = $(BUILD)/signoff-early
early: $(BUILD)/stamps/early.passed

$(BUILD)/stamps/early.sum: $(PLACED) FORCE
	$(call stamp,$(PLACED_DEF) $(FLOW_SDC) signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml $(DESIGN_FILE))

$(BUILD)/stamps/early.passed: $(BUILD)/stamps/early.sum
	rm -f $@
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_DIR)
	touch $@

# CONTINUOUS INTEGRATION
# The lock, the bench with its coverage and mutants, then the flow through placement with its checks.
FUNCTION_DIR = $(BUILD)/ci/function
CI_TARGETS = function bulk-in-nrdy-case gate-copy-cases eco-remap-cases eco-stop-sweep eco-stop-sweep-cases \
	drc-extra-cases mutant-survivors-cases readback-cases place place-check equiv early xsim ci-compact
.PHONY: ci ci-compact check-tools function model
ci:
	scripts/run_checks.sh $(CI_TARGETS)

# The compact derivative's lock, design, bench, coverage and mutants, the ring that puts two
# consecutive slots in one macro, and its flow through placement with the same checks.
COMPACT_CI_TARGETS = function compact-slot-case place place-check equiv early xsim
ci-compact:
	$(MAKE) --no-print-directory DESIGN=titlis_lac_compact CI_TARGETS="$(COMPACT_CI_TARGETS)" ci

# Every command that the flow and the checks call must be on the path.
check-tools:
	@for tool in signoff verilator yosys openroad sta klayout $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR)

# PROTOCOL MODELS
# Outside CI: the model checker's runs take a few minutes.
include murphi/model.mk

# COMPACT DERIVATIVE CASES
include compact/cases.mk

# EXTRA DRC RULES AND STRICT ANTENNA DECK
# Outside CI: the kit's extra DRC rules through the sign-off command (--only drc with
# signoff/$(DESIGN)_drc.toml) and the stricter copy of the kit's antenna deck, on the final GDS
# of the base revision, the metal-only ECO and the fallback, six runs side by side, each on its
# own cores (REVISION:DRC_CPUS:ANTENNA_CPU). The summary in $(DRC_EXTRA_DIR)/summary.txt gives
# rules, markers and time, and fails on any marker or any run that did not finish.
DRC_EXTRA_DIR = $(BUILD)/drc-extra
DRC_EXTRA_JOBS ?= base:0-2:9 eco:3-5:10 eco_fallback:6-8:11
.PHONY: drc-extra drc-extra-cases
drc-extra:
	$(MAKE) --no-print-directory gds eco-gds
	$(MAKE) --no-print-directory eco-gds ECO_VARIANT=fallback
	scripts/drc_extra.sh signoff/$(DESIGN)_drc.toml $(DRC_EXTRA_DIR) $(PLACE_DIR)/results/ihp-sg13g2/$(TOP) \
		$(DRC_EXTRA_JOBS)

# The summary must pass on a clean record and fail on a strict antenna marker, a DRC marker, a
# missing report and a GDS changed after the runs started; the deck's copy must fail on a deck
# whose lines it cannot find.
DRC_CASES = $(BUILD)/drc-extra-cases
DRC_CASE_FILES = tests/cases/drc_extra
drc-extra-cases:
	rm -rf $(DRC_CASES)
	for case in clean marker drc missing changed; do \
		mkdir -p $(DRC_CASES)/$$case/signoff; \
		cp $(DRC_CASE_FILES)/report.json $(DRC_CASES)/$$case/signoff/; \
		cp $(DRC_CASE_FILES)/antenna_clean.lyrdb $(DRC_CASES)/$$case/antenna.lyrdb; \
		echo "5 s" > $(DRC_CASES)/$$case/antenna.seconds; \
		echo layout > $(DRC_CASES)/$$case/layout.gds; \
		sha256sum $(DRC_CASES)/$$case/layout.gds > $(DRC_CASES)/$$case/gds.sha256; \
	done
	cp $(DRC_CASE_FILES)/antenna_marker.lyrdb $(DRC_CASES)/marker/antenna.lyrdb
	sed -i 's/"value": 0/"value": 3/' $(DRC_CASES)/drc/signoff/report.json
	rm $(DRC_CASES)/missing/signoff/report.json
	echo other > $(DRC_CASES)/changed/layout.gds
	python3 scripts/drc_extra_summary.py clean=$(DRC_CASES)/clean:$(DRC_CASES)/clean/layout.gds
	for case in marker drc missing changed; do \
		status=0; python3 scripts/drc_extra_summary.py $$case=$(DRC_CASES)/$$case:$(DRC_CASES)/$$case/layout.gds \
			> $(DRC_CASES)/$$case.txt || status=$$?; cat $(DRC_CASES)/$$case.txt; \
		test $$status -eq 1 && grep -q "^FAIL $$case" $(DRC_CASES)/$$case.txt || exit 1; \
	done
	grep -q 'strict antenna markers: Ant.b_Metal2 1' $(DRC_CASES)/marker.txt
	grep -q '3 markers' $(DRC_CASES)/drc.txt
	grep -q 'changed after the runs started' $(DRC_CASES)/changed.txt
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
		> $(DRC_CASES)/other_antenna.drc
	status=0; python3 scripts/strict_antenna.py $(DRC_CASES)/other_antenna.drc $(DRC_CASES)/strict.drc \
		2> $(DRC_CASES)/deck.txt || status=$$?; cat $(DRC_CASES)/deck.txt; \
		test $$status -eq 1 && grep -q 'matched 0 times' $(DRC_CASES)/deck.txt

# MUTANT PROOFS
# Outside CI: each mutant that no test can catch is proved equal to the RTL at its unit's
# ports, and a change that shows at the ports must come out as a difference (exit 1). On the
# link layer before its new-header offer took link_up, mutant 97's lemma must be found false.
MUTANT_DIR = $(BUILD)/mutant-proofs
MUTANT_CASES = $(filter-out tests/mutants/unproved.toml,$(wildcard tests/mutants/*.toml))
.PHONY: mutant-proofs mutant-survivors mutant-survivors-cases

mutant-proofs:
	failed=0; \
	for case in $(MUTANT_CASES); do \
		$(PIN) python3 scripts/mutant_proof.py $$case --out $(MUTANT_DIR)/$$(basename $$case .toml) || failed=1; \
	done; \
	$(PIN) python3 scripts/mutant_proof.py tests/cases/mutant_proof_observable.toml --out $(MUTANT_DIR)/observable; \
	test $$? -eq 1 || failed=1; \
	mkdir -p $(MUTANT_DIR)/stale_offer; \
	patch -s -o - rtl/link_layer.sv tests/cases/link_layer_stale_offer.patch \
		> $(MUTANT_DIR)/stale_offer/link_layer.sv || failed=1; \
	MUTANT_DIR=$(MUTANT_DIR) $(PIN) python3 scripts/mutant_proof.py tests/cases/mutant_proof_stale_offer.toml --out $(MUTANT_DIR)/stale_offer \
		| tee $(MUTANT_DIR)/stale_offer.txt; \
	grep -q "lemma: FALSE" $(MUTANT_DIR)/stale_offer.txt || failed=1; \
	test $$failed -eq 0

# HOLD: WIRE ESTIMATE AGAINST EXTRACTION
# Outside CI: one hold path at the fast corner (HOLD_FROM, HOLD_TO), timed on the global-route
# database with the global routes' estimate, as the repair before detailed routing sees it,
# on the routed database with the extraction that the post-route stage reads before its
# repair, and on the final database with sign-off's extraction from the base revision's run.
HOLD_FROM ?= u_ring_write.g_bus[0].bus_data[2]$$_DFF_P_
HOLD_TO ?= g_ring[0].u_sram.u_macro/A_DIN[2]
HOLD_DIR = $(BUILD)/hold-estimate
HOLD_RUN = HOLD_FROM='$(HOLD_FROM)' HOLD_TO='$(HOLD_TO)' HOLD_SDC=$(abspath $(FLOW_SDC)) \
	HOLD_ROUTE_SETUP=$(abspath flow/global_route_setup.tcl) $(PIN) $(LAYOUT_EXE) -no_splash -exit scripts/hold_estimate.tcl
.PHONY: hold-estimate
hold-estimate:
	mkdir -p $(HOLD_DIR)
	HOLD_DB=$(PLACE_RESULTS)/5_1_grt.odb HOLD_PARASITICS=estimate $(HOLD_RUN) > $(HOLD_DIR)/estimate.log 2>&1 \
		|| { tail -n 5 $(HOLD_DIR)/estimate.log; false; }
	HOLD_DB=$(PLACE_RESULTS)/5_route.odb HOLD_PARASITICS=extracted \
		HOLD_SPEF_slow=$(PLACE_REPORTS)/5_4_eco/routed_slow.spef HOLD_SPEF_fast=$(PLACE_REPORTS)/5_4_eco/routed_fast.spef \
		$(HOLD_RUN) > $(HOLD_DIR)/extracted.log 2>&1 || { tail -n 5 $(HOLD_DIR)/extracted.log; false; }
	HOLD_DB=$(PLACE_RESULTS)/6_final.odb HOLD_PARASITICS=extracted \
		HOLD_SPEF_slow=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef HOLD_SPEF_fast=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
		$(HOLD_RUN) > $(HOLD_DIR)/signoff.log 2>&1 || { tail -n 5 $(HOLD_DIR)/signoff.log; false; }
	grep -h '^hold ' $(HOLD_DIR)/estimate.log $(HOLD_DIR)/extracted.log $(HOLD_DIR)/signoff.log

# SURVIVORS AND PROOFS
# Each survivor of the base revision's sign-off draw has a proof case above or a row with its
# reason in tests/mutants/unproved.toml. The check must fail on a report with a survivor that
# has neither.
SURVIVOR_REPORT ?= $(SIGNOFF_DIR)/report.json
mutant-survivors:
	python3 scripts/survivor_proofs.py $(SURVIVOR_REPORT)

mutant-survivors-cases:
	status=0; python3 scripts/survivor_proofs.py tests/cases/survivors_report.json \
		> $(BUILD)/survivors_case.txt || status=$$?; cat $(BUILD)/survivors_case.txt; \
	test $$status -eq 1 && grep -q '^survivor 1 (all): proof bulk_out_address_enable' $(BUILD)/survivors_case.txt \
		&& grep -q '^FAIL  survivor 7 (all) has no proof and no reason' $(BUILD)/survivors_case.txt

# OWN SIMULATIONS
# A pattern shifted through every scan chain of the final netlist, and a four-state run of the
# RTL and the synthesized netlist through their resets. SCAN_NETLIST=$(PLACED_NETLIST) checks
# the placed netlist instead.
OWNSIM_DIR = $(BUILD)/ownsim
FINAL_NETLIST = $(PLACE_RESULTS)/6_final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS = $(PLACE_RESULTS)/scan_chains.txt
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/$(SRAM).v
.PHONY: scan-sim xsim

$(FINAL_NETLIST): $(FINAL_GDS)
$(PLACED_NETLIST): $(PLACED)

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_sim.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(addprefix --model ,$(CELL_MODELS)) \
		--simulator "$(PIN) $(SIMULATE)" --out $(OWNSIM_DIR)/scan

xsim: $(SYNTH_NETLIST)
	python3 scripts/xsim.py --design $(DESIGN_FILE) --netlist synth=$(SYNTH_NETLIST) \
		$(addprefix --model ,$(CELL_MODELS)) --simulator "$(PIN) $(SIMULATE)" --out $(OWNSIM_DIR)/xsim

# PROBES
# Outside CI and make signoff: bench runs that measure rather than check, each a patch in
# tests/probes/ on a copy of the bench (run record of release 1.6). probe-reset-sweep: sample
# resets from 0.3 to 55.8 ns after the edge that ends the ARM's cycle, at eight phases of
# pipe_clk, and whether the status packet comes; probe-first-request: the first request held to
# a given time after the trigger at windows 4 and 0, every DPP acknowledged 1 us after its end;
# probe-budget: the block's answer to a first request and an ACK's way to the writer, from six
# of the bench's runs.
PROBE_DIR = $(BUILD)/probes
PROBE = python3 scripts/probe.py --design $(DESIGN_FILE) $(addprefix --model ,$(CELL_MODELS)) \
	--simulator "$(PIN) $(SIMULATE)"
PROBE_BUDGET_RUNS = workload pretrigger overrun stop channels trigger
.PHONY: probe-reset-sweep probe-first-request probe-budget
probe-reset-sweep:
	$(PROBE) --patch tests/probes/sample_reset_sweep.patch --test reset_sweep --prefix PROBE \
		--out $(PROBE_DIR)/reset-sweep
probe-first-request:
	$(PROBE) --patch tests/probes/first_request.patch --test first_request --prefix FIRST \
		--out $(PROBE_DIR)/first-request
probe-budget:
	mkdir -p $(PROBE_DIR)
	for test in $(PROBE_BUDGET_RUNS); do \
		$(PROBE) --patch tests/probes/budget_log.patch --test $$test --prefix BUDGET \
			--out $(PROBE_DIR)/budget-$$test > $(PROBE_DIR)/budget-$$test.txt || exit 1; \
	done
	python3 scripts/budget_figures.py $(addprefix $(PROBE_DIR)/budget-,$(addsuffix .txt,$(PROBE_BUDGET_RUNS)))

# OVERRUN ECO
include eco/eco.mk
