# BAD SPARE MAPS AND SPARE POOLS
# Edits from tests/cases on the last ECO build's final netlist and spare map. The spare step
# must refuse a map with a register twice, a gate and a missing instance, the netlist without
# a map, a netlist with an assign statement, and, inside the ECO's equivalence job, a spare
# gate whose input was moved off its tie net.
#
# A map whose first two lines trade their registers must make the job fail on the traded
# flops. The trade renames cells and changes no logic, so the equivalence checker can show no
# difference. It pairs the flops by name, finds no relation and gives up at its time budget
# (about 24 minutes on three cores), naming a traded flop as suspect. The case passes on that
# or on a difference, and fails on a pass, a refused input or a crash. It stays out of CI.
#
# The cases name the released pool's spare nand2_1 spare_north_0_general_3 and a flop name
# that no pool holds; a design whose pool has other names sets SPARE_CASE_GATE (an unused
# nand2_1 of its pool) and SPARE_CASE_MISSING, and the sed scripts are renamed to them.
SPARE_CASES = $(BUILD)/eco-spare-map-cases
SPARE_CHECK = $(PIN) python3 scripts/spare_netlist.py $(ECO_LIBERTY)
SPARE_CASE_GATE ?= spare_north_0_general_3
SPARE_CASE_MISSING ?= spare_north_9_general_flop_99
SPARE_CASE_RENAME = sed -e 's/spare_north_0_general_3/$(SPARE_CASE_GATE)/g' \
	-e 's/spare_north_9_general_flop_99/$(SPARE_CASE_MISSING)/g'
.PHONY: eco-spare-map-cases
eco-spare-map-cases:
	rm -rf $(SPARE_CASES)
	mkdir -p $(SPARE_CASES)
	for script in spare_map_errors spare_gate_untied; do \
		$(SPARE_CASE_RENAME) tests/cases/$$script.sed > $(SPARE_CASES)/$$script.sed || exit 1; done
	grep -q '$(SPARE_CASE_GATE)' $(SPARE_CASES)/spare_gate_untied.sed
	sed -f $(SPARE_CASES)/spare_map_errors.sed $(ECO_SPARE_MAP) > $(SPARE_CASES)/errors_map.txt
	status=0; $(SPARE_CHECK) $(ECO_FINAL_NETLIST) --map $(SPARE_CASES)/errors_map.txt --out $(SPARE_CASES)/errors.v \
		> $(SPARE_CASES)/errors.log 2>&1 || status=$$?; cat $(SPARE_CASES)/errors.log; \
		test $$status -eq 1 && test ! -e $(SPARE_CASES)/errors.v \
		&& grep -q '^FAIL  .* line 2: register .* is mapped a second time' $(SPARE_CASES)/errors.log \
		&& grep -q '^FAIL  .*: $(SPARE_CASE_GATE) is a sg13g2_nand2_1, not a flop' $(SPARE_CASES)/errors.log \
		&& grep -q '^FAIL  .*: no instance $(SPARE_CASE_MISSING) in the netlist' $(SPARE_CASES)/errors.log
	status=0; $(SPARE_CHECK) $(ECO_FINAL_NETLIST) --out $(SPARE_CASES)/no_map.v \
		> $(SPARE_CASES)/no_map.log 2>&1 || status=$$?; cat $(SPARE_CASES)/no_map.log; \
		test $$status -eq 1 && test ! -e $(SPARE_CASES)/no_map.v \
		&& test $$(grep -c '^FAIL  spare flop .* needs a line in the spare map' $(SPARE_CASES)/no_map.log) -eq $$(grep -c . $(ECO_SPARE_MAP))
	sed -f tests/cases/spare_netlist_assign.sed $(ECO_FINAL_NETLIST) > $(SPARE_CASES)/assign.v
	status=0; $(SPARE_CHECK) $(SPARE_CASES)/assign.v --map $(ECO_SPARE_MAP) --out $(SPARE_CASES)/assign_spared.v \
		> $(SPARE_CASES)/assign.log 2>&1 || status=$$?; cat $(SPARE_CASES)/assign.log; \
		test $$status -eq 1 && test ! -e $(SPARE_CASES)/assign_spared.v \
		&& grep -q "^FAIL  .*assign.v line [0-9]*: unparsed construct, statement beginning with 'assign'" $(SPARE_CASES)/assign.log
	sed -f $(SPARE_CASES)/spare_gate_untied.sed $(ECO_FINAL_NETLIST) > $(SPARE_CASES)/untied.v
	grep -q '^ sg13g2_nand2_1 $(SPARE_CASE_GATE) (.A(sample_valid)' $(SPARE_CASES)/untied.v
	status=0; SPARE_MAP=$(ECO_SPARE_MAP) $(EQUIVALENCE) $(SPARE_CASES)/untied $(SPARE_CASES)/untied.v \
		$(ECO_SYNTH_DIR)/stages $(ECO_RTL_FILES) > $(SPARE_CASES)/untied.log 2>&1 || status=$$?; \
		grep '^FAIL' $(SPARE_CASES)/untied.log; \
		test $$status -eq 1 && test ! -e $(SPARE_CASES)/untied/layout/$(TOP).v \
		&& grep -q '^FAIL  spare gate $(SPARE_CASE_GATE) (sg13g2_nand2_1): output open but input A on sample_valid, not a tie net' $(SPARE_CASES)/untied.log
	sed -f tests/cases/spare_map_swap.sed $(ECO_SPARE_MAP) > $(SPARE_CASES)/swap_map.txt
	! cmp -s $(ECO_SPARE_MAP) $(SPARE_CASES)/swap_map.txt
	status=0; SPARE_MAP=$(SPARE_CASES)/swap_map.txt $(EQUIVALENCE) $(SPARE_CASES)/swap $(ECO_FINAL_NETLIST) \
		$(ECO_SYNTH_DIR)/stages $(ECO_RTL_FILES) > $(SPARE_CASES)/swap.log 2>&1 || status=$$?; \
		grep '^renamed\|^set aside' $(SPARE_CASES)/swap.log; set -f; \
		test $$status -eq 1 -o $$status -eq 2 \
		&& grep -q "^renamed: $$(grep -c . $(ECO_SPARE_MAP)) spare flops" $(SPARE_CASES)/swap.log \
		&& $(EQUIVALENCE_DIFFERED) $(SPARE_CASES)/swap.log $$(sed -n '1,2s/^[^ ]* //p' $(ECO_SPARE_MAP))
