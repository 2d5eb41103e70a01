# ----------------------------------------------------------------------------
# timing.mk
# Final flow timing compared with the sign-off's
# ----------------------------------------------------------------------------

# The flow times each level's final database with its final parasitics and
# its own setup, one corner a session, and the comparison joins that with the
# sign-off's timing folder of the level. It also fails where the flow reads
# Liberty that differs from the sign-off's.

.PHONY: compare-timing compare-timing-slot compare-timing-top compare-timing-bad

COMPARE_SIGNOFF   ?= build/signoff
COMPARE_CORNERS   ?= slow typ fast
COMPARE_COUNT     := 20
COMPARE_TOLERANCE := 0.020
COMPARE_NAME      := compare_timing

# ----------------------------------------------------------------------------
# Flow side and comparison
# ----------------------------------------------------------------------------
# $(call final_slacks,LEVEL,CORNER,OUT_DIR); a session that stops prints a
# FAIL line and leaves no file, which the comparison then reports missing
final_slacks = ( $(call layout,scripts/final_slacks.tcl,$(3)/$(2).log,SLACK_LEVEL=$(1) FLOW_CORNERS=$(2) \
	SLACK_OUT=$(3)) ) \
	|| echo "FAIL  compare  $(1)  $(2): flow timing stopped, log $(3)/$(2).log"

# $(call compare_level,LEVEL)
define compare_level
	rm -rf build/$(1)/compare build/$(1)/reports/$(COMPARE_NAME).txt
	mkdir -p build/$(1)/compare build/$(1)/reports
	$(foreach corner,$(COMPARE_CORNERS),$(call final_slacks,$(1),$(corner),build/$(1)/compare);)
	$(PYTHON) scripts/compare_timing.py --level $(1) --flow build/$(1)/compare \
		--signoff $(COMPARE_SIGNOFF)/$(1)/timing --corners $(COMPARE_CORNERS) \
		--count $(COMPARE_COUNT) --tolerance $(COMPARE_TOLERANCE) --netlist build/$(1)/8_final.v \
		--report build/$(1)/reports/$(COMPARE_NAME).txt
endef

COMPARE_SCRIPTS := scripts/final_slacks.tcl scripts/compare_timing.py flow/lib/kit.tcl flow/lib/checks.tcl

compare-timing:
	status=0; \
	$(MAKE) compare-timing-slot || status=1; \
	$(MAKE) compare-timing-top || status=1; \
	exit $$status

compare-timing-slot: $(COMPARE_SCRIPTS)
	$(call compare_level,roc_slot)

compare-timing-top: $(COMPARE_SCRIPTS)
	$(call compare_level,caerleon_roc)

# The slot's flow slack at the sign-off's worst setup endpoint in func mode at
# the slow corner, set 30 ps above the sign-off's, so that exactly that
# endpoint must fail with a difference of +0.030 ns. The flow side is timed
# afresh at the slow corner, so the target needs no earlier run.
COMPARE_BAD     := $(SLOT)/checks/compare_timing_bad
COMPARE_BAD_STA := $(COMPARE_SIGNOFF)/roc_slot/timing/func/slow_1p08V_125C/sta.tsv

compare-timing-bad: $(COMPARE_SCRIPTS) tests/cases/shift_slack.py
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/base $(COMPARE_BAD)/flow
	$(call layout,scripts/final_slacks.tcl,$(COMPARE_BAD)/base/slow.log,SLACK_LEVEL=roc_slot FLOW_CORNERS=slow \
		SLACK_OUT=$(COMPARE_BAD)/base)
	$(PYTHON) tests/cases/shift_slack.py $(COMPARE_BAD)/base/func_slow.tsv $(COMPARE_BAD)/flow/func_slow.tsv \
		--signoff $(COMPARE_BAD_STA) --side max --above 0.030 > $(COMPARE_BAD)/plant.log
	cat $(COMPARE_BAD)/plant.log
	! $(PYTHON) scripts/compare_timing.py --level roc_slot --flow $(COMPARE_BAD)/flow \
		--signoff $(COMPARE_SIGNOFF)/roc_slot/timing --modes func --corners slow \
		--count $(COMPARE_COUNT) --tolerance $(COMPARE_TOLERANCE) --netlist $(SLOT)/8_final.v \
		--report $(COMPARE_BAD)/compare.txt > /dev/null
	line="FAIL  compare  roc_slot  func   slow  setup $$(sed -n 's/^planted //p' $(COMPARE_BAD)/plant.log): flow "; \
	grep -F "$$line" $(COMPARE_BAD)/compare.txt | grep ', difference +0\.030 ns$$' \
		|| { echo "FAIL  the report $(COMPARE_BAD)/compare.txt has no line $$line..., difference +0.030 ns"; exit 1; }
