# ADJACENT SLOTS IN ONE MACRO
# A ring that puts slots 2k and 2k + 1 in one macro loses a word whenever both write buses
# write in one cycle, which at 16 channels and ratio 1 happens as each even slot fills. The
# bench's channels run, its only one at 16 channels and ratio 1, must fail on that copy, with
# an error in its first capture, which is the one at 16 channels.
# SLOT_CASE_PATCH= runs the same check on an unpatched copy, where it must fail.
SLOT_CASE_DIR = build/compact/slot-case
SLOT_CASE_PATCH ?= tests/cases/compact_adjacent_slots.patch
SLOT_CASE_LOG = $(SLOT_CASE_DIR)/signoff/bench/run.test=channels.log
.PHONY: compact-slot-case

compact-slot-case:
	rm -rf $(SLOT_CASE_DIR)
	mkdir -p $(SLOT_CASE_DIR)/source
	cp -r rtl $(SLOT_CASE_DIR)/source/
	$(if $(SLOT_CASE_PATCH),patch -s -d $(SLOT_CASE_DIR)/source -p1 < $(SLOT_CASE_PATCH))
	sed 's#"rtl/#"$(SLOT_CASE_DIR)/source/rtl/#' compact/design.json > $(SLOT_CASE_DIR)/design.json
	printf '%s\n' 'include = ["signoff/titlis_lac_compact.limits.toml", "signoff/titlis_lac_compact.common.toml"]' \
		'name = "titlis_lac_compact_slot_case"' 'design = "$(SLOT_CASE_DIR)/design.json"' > $(SLOT_CASE_DIR)/case.toml
	status=0; $(PIN) signoff run $(SLOT_CASE_DIR)/case.toml --only bench --out $(SLOT_CASE_DIR)/signoff || status=$$?; \
		grep -H 'ERROR\|watchdog\|BENCH' $(SLOT_CASE_LOG); \
		test $$status -eq 1 && grep -q '^BENCH FAIL' $(SLOT_CASE_LOG) \
		&& sed '/^channels: 16 channels/q' $(SLOT_CASE_LOG) | grep -q ERROR
