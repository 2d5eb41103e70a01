# ----------------------------------------------------------------------------
# scope.mk
# Final layouts timed at a scoped clk_core period
# ----------------------------------------------------------------------------

# Each level, and the top flat with both netlists, is timed at the slow
# corner in func mode by one script, once at the release period and once at
# the scoped one. The constraints are the committed ones, read with the
# clk_core period, the delays that follow it and the clk_core uncertainties
# replaced. The report sets the two runs side by side and fails on a missing
# section or a value that it cannot read. The layouts are read from
# SLOT_LAYOUT and TOP_LAYOUT (scripts/checks.mk) and are no prerequisite, so
# a scope never rebuilds a layout. Neither target is part of the sign-off.

.PHONY: scope-160 scope-160-bad

SCOPE_160_DIR := build/scope/160
SCOPE_LEVELS  := roc_slot caerleon_roc flat
SCOPE_SCRIPTS := scripts/scope_clock.tcl scripts/scope_report.py flow/lib/kit.tcl flow/lib/checks.tcl

# Period and setup uncertainty in ns: the release's, as the constraints give
# them, and 160 MHz with the same 3%. Hold keeps its 50 ps.
SCOPE_RELEASE := 7.142 0.2143
SCOPE_160     := 6.25 0.1875
SCOPE_HOLD    := 0.05

# $(call scope_run,LEVEL,PERIOD,SETUP_UNCERTAINTY,OUT_DIR)
scope_run = $(call layout,scripts/scope_clock.tcl,$(4)/$(1).log,SCOPE_LEVEL=$(1) SCOPE_PERIOD=$(2) \
	SCOPE_SETUP_UNCERTAINTY=$(3) SCOPE_HOLD_UNCERTAINTY=$(SCOPE_HOLD) SCOPE_OUT=$(4)/$(1) \
	SCOPE_SLOT_LAYOUT=$(SLOT_LAYOUT) SCOPE_TOP_LAYOUT=$(TOP_LAYOUT))

# $(call scope_levels,PERIOD SETUP_UNCERTAINTY,OUT_DIR)
scope_levels = $(foreach level,$(SCOPE_LEVELS),$(call scope_run,$(level),$(word 1,$(1)),$(word 2,$(1)),$(2));)

# $(call scope_report,SCOPED_DIR,REPORT)
scope_report = $(PYTHON) scripts/scope_report.py --levels $(SCOPE_LEVELS) \
	--release $(word 1,$(SCOPE_RELEASE)) $(SCOPE_160_DIR)/release \
	--scoped $(word 1,$(SCOPE_160)) $(1) --report $(2)

scope-160: $(SCOPE_SCRIPTS)
	rm -rf $(SCOPE_160_DIR) && mkdir -p $(SCOPE_160_DIR)/release $(SCOPE_160_DIR)/scoped
	$(call scope_levels,$(SCOPE_RELEASE),$(SCOPE_160_DIR)/release)
	$(call scope_levels,$(SCOPE_160),$(SCOPE_160_DIR)/scoped)
	$(call scope_report,$(SCOPE_160_DIR)/scoped,$(SCOPE_160_DIR)/scope.rpt)

# Copies of the scoped runs of scope-160: the top's without its clock gate
# lines, the flat one with an unreadable worst slack, and the slot's with
# the release uncertainty noted for clk_core, against which the timer's
# required times no longer add up. The report must refuse each.
SCOPE_160_BAD := $(SCOPE_160_DIR)/bad

scope-160-bad: scripts/scope_report.py tests/cases/scope_drop_gates.sed tests/cases/scope_garble_slack.sed \
		tests/cases/scope_stale_uncertainty.sed
	rm -rf $(SCOPE_160_BAD) && mkdir -p $(SCOPE_160_BAD)
	cp -r $(SCOPE_160_DIR)/scoped $(SCOPE_160_BAD)/scoped
	sed -i -f tests/cases/scope_drop_gates.sed $(SCOPE_160_BAD)/scoped/caerleon_roc/run.tsv
	sed -i -f tests/cases/scope_garble_slack.sed $(SCOPE_160_BAD)/scoped/flat/run.tsv
	sed -i -f tests/cases/scope_stale_uncertainty.sed $(SCOPE_160_BAD)/scoped/roc_slot/run.tsv
	! $(call scope_report,$(SCOPE_160_BAD)/scoped,$(SCOPE_160_BAD)/scope.rpt) > $(SCOPE_160_BAD)/report.log
	$(call caught,$(SCOPE_160_BAD)/report.log,^FAIL  scope  caerleon_roc at 6.25 ns: 0 slot root gates$(comma) 4 expected)
	$(call caught,$(SCOPE_160_BAD)/report.log,^FAIL  scope  flat at 6.25 ns: .*run.tsv:[0-9]*: .-0\.25x. is no number)
	$(call caught,$(SCOPE_160_BAD)/report.log,^FAIL  scope  roc_slot at 6.25 ns: path .*the required time leaves)
	test ! -e $(SCOPE_160_BAD)/scope.rpt
