# SPARE CELLS
# Release 1.3 builds the ECO in metal only, from the spare cells placed in the base layout. The
# logic of the edits is mapped again onto the spare pool's logic types. The pool's buffers,
# inverters and delay cells are kept for timing repair and stay out of this list.
SPARE_LOGIC_CELLS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 \
	sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_xor2_1
ECO_SPARE_EDITS = $(ECO_BUILD)/edits_spares.tcl
ECO_REMAP = $(PIN) python3 scripts/eco_remap.py --liberty $(SLOW_LIB) --cells "$(SPARE_LOGIC_CELLS)"
.PHONY: eco-remap eco-remap-cases
eco-remap: $(ECO_SPARE_EDITS)

# TIMING OF THE CONE
# The latest arrivals at the existing nets that the change reads and the required times at the
# pins it drives, at the slow corner of the base layout, so that the mapping can keep late
# sources near the registers.
ECO_CONE_TIMING = $(ECO_BUILD)/cone_timing.txt
$(ECO_BUILD)/cone_timing.sum: $(ECO_EDITS) $(FINAL_GDS) FORCE
	$(call stamp,$(ECO_EDITS) $(PLACE_RESULTS)/6_final.odb $(PLACE_RESULTS)/6_final.spef eco/cone_timing.tcl eco/spare_procs.tcl)

$(ECO_CONE_TIMING): $(ECO_BUILD)/cone_timing.sum
	ECO_START_DB=$(abspath $(PLACE_RESULTS)/6_final.odb) ECO_START_SPEF=$(abspath $(PLACE_RESULTS)/6_final.spef) \
		ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_CONE_TIMING=$(abspath $@) \
		$(FLOW) FLOW_VARIANT=eco_cone run RUN_SCRIPT=$(abspath eco/cone_timing.tcl) RUN_LOG_NAME_STEM=cone_timing
	test -f $@

$(ECO_BUILD)/remap.sum: $(ECO_EDITS) $(ECO_CONE_TIMING) FORCE
	$(call stamp,$(ECO_EDITS) $(ECO_CONE_TIMING) $(SLOW_LIB) scripts/eco_remap.py $(REMAP_INPUTS),$(SPARE_LOGIC_CELLS))

$(ECO_SPARE_EDITS): $(ECO_BUILD)/remap.sum
	$(ECO_REMAP) --synthesize "$(REMAP_SYNTHESIZE)" $(ECO_EDITS) --tcl $@ --timing $(ECO_CONE_TIMING) \
		--report $(ECO_BUILD)/remap.txt --work $(ECO_BUILD)/remap

# BAD INPUTS OF THE SPARE MAPPING
# A cut of the example build's edits must map and pass. The mapping must then fail, with status
# 1, on the same cut where one mapped NAND becomes a NOR (the simulation finds the difference)
# or a NAND of the next size (not a spare type), on a copy whose first pin line has lost its
# closing brace, and where synthesis fails.
REMAP_CASES = $(BUILD)/eco-remap-cases
REMAP_CASE = tests/cases/eco_remap_small.tcl
REMAP_CHANGE = python3 tests/cases/eco_remap_change.py
eco-remap-cases:
	rm -rf $(REMAP_CASES)
	mkdir -p $(REMAP_CASES)
	$(ECO_REMAP) --synthesize "$(REMAP_SYNTHESIZE)" $(REMAP_CASE) --tcl $(REMAP_CASES)/small.tcl \
		--report $(REMAP_CASES)/small.txt --work $(REMAP_CASES)/small
	status=0; $(ECO_REMAP) --synthesize "$(REMAP_CHANGE) flip $(REMAP_SYNTHESIZE)" $(REMAP_CASE) \
		--tcl $(REMAP_CASES)/flip.tcl --report $(REMAP_CASES)/flip.txt --work $(REMAP_CASES)/flip \
		> $(REMAP_CASES)/flip.log 2>&1 || status=$$?; cat $(REMAP_CASES)/flip.log; \
		test $$status -eq 1 && grep -q '^FAIL  .* differs in [0-9]* of [0-9]* vectors' $(REMAP_CASES)/flip.log \
		&& test ! -e $(REMAP_CASES)/flip.tcl
	status=0; $(ECO_REMAP) --synthesize "$(REMAP_CHANGE) size $(REMAP_SYNTHESIZE)" $(REMAP_CASE) \
		--tcl $(REMAP_CASES)/size.tcl --report $(REMAP_CASES)/size.txt --work $(REMAP_CASES)/size \
		> $(REMAP_CASES)/size.log 2>&1 || status=$$?; cat $(REMAP_CASES)/size.log; \
		test $$status -eq 1 && grep -q '^FAIL  mapped cell .* is a sg13g2_nand2_2, not a spare type' $(REMAP_CASES)/size.log \
		&& test ! -e $(REMAP_CASES)/size.tcl
	sed '0,/^eco_pin/{/^eco_pin/s/}$$//}' $(REMAP_CASE) > $(REMAP_CASES)/cut_line.tcl
	status=0; $(ECO_REMAP) --synthesize "$(REMAP_SYNTHESIZE)" $(REMAP_CASES)/cut_line.tcl \
		--tcl $(REMAP_CASES)/cut_line_spares.tcl --report $(REMAP_CASES)/cut_line.txt --work $(REMAP_CASES)/cut_line \
		> $(REMAP_CASES)/cut_line.log 2>&1 || status=$$?; cat $(REMAP_CASES)/cut_line.log; \
		test $$status -eq 1 && grep -q '^FAIL  .*cut_line.tcl line [0-9]*: unparsed' $(REMAP_CASES)/cut_line.log
	status=0; $(ECO_REMAP) --synthesize false $(REMAP_CASE) --tcl $(REMAP_CASES)/no_synthesis.tcl \
		--report $(REMAP_CASES)/no_synthesis.txt --work $(REMAP_CASES)/no_synthesis \
		> $(REMAP_CASES)/no_synthesis.log 2>&1 || status=$$?; cat $(REMAP_CASES)/no_synthesis.log; \
		test $$status -eq 1 && grep -q '^FAIL  synthesis failed with status 1' $(REMAP_CASES)/no_synthesis.log
