# ----------------------------------------------------------------------------
# coverage.mk
# Toggle coverage of the RTL over the bench's runs
# ----------------------------------------------------------------------------

# The sign-off counts lines and branches of the RTL, not toggles, and the
# simulator has no coverage, so Verilator builds this one. Each bit's rise
# and fall count as two points. The floors are the figures of release 1.1's
# bench (run b04), which later benches must keep.
TOGGLE_FLOOR_TOP  ?= 89.91
TOGGLE_FLOOR_SLOT ?= 94.68
TOGGLE_JOBS       ?= 4
TOGGLE_DIR        ?= build/coverage

# Design description and the RTL folder whose bits count
TOGGLE_DESIGN     ?= designs/caerleon_roc.json
TOGGLE_RTL_ROOT   ?= rtl

TOGGLE_OPTIONS = --period 7.142 --jobs $(TOGGLE_JOBS) \
	--models $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MAP_MODELS) $(COEF_MODELS) \
	--floor-top $(TOGGLE_FLOOR_TOP) --floor-slot $(TOGGLE_FLOOR_SLOT)

.PHONY: coverage-toggle coverage-toggle-bad

coverage-toggle:
	mkdir -p $(TOGGLE_DIR)
	$(PYTHON) scripts/toggle_coverage.py --design $(TOGGLE_DESIGN) --rtl-root $(TOGGLE_RTL_ROOT) \
		--work $(TOGGLE_DIR)/toggle $(TOGGLE_OPTIONS) > $(TOGGLE_DIR)/toggle.txt; \
	status=$$?; \
	cat $(TOGGLE_DIR)/toggle.txt; \
	exit $$status

# The bench of the last call with its first run alone must fall below the
# top's floor.
coverage-toggle-bad:
	test -x $(TOGGLE_DIR)/toggle/obj/bench || { echo "FAIL  no bench; run make coverage-toggle first"; exit 1; }
	$(PYTHON) -c 'import json; d = json.load(open("designs/caerleon_roc.json")); \
		d["bench"]["plusargs"] = d["bench"]["plusargs"][:1]; \
		json.dump(d, open("$(TOGGLE_DIR)/one_run.json", "w"))'
	$(PYTHON) scripts/toggle_coverage.py --design $(TOGGLE_DIR)/one_run.json \
		--work $(TOGGLE_DIR)/toggle_bad --bench-binary $(TOGGLE_DIR)/toggle/obj/bench $(TOGGLE_OPTIONS) \
		> $(TOGGLE_DIR)/toggle_bad.txt; \
	cat $(TOGGLE_DIR)/toggle_bad.txt; \
	$(call caught,$(TOGGLE_DIR)/toggle_bad.txt,^FAIL  toggles  caerleon_roc, every module)
