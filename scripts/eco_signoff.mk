# ----------------------------------------------------------------------------
# eco_signoff.mk
# Sign-off and own checks of the saturation-flag ECO
# ----------------------------------------------------------------------------

ECO_SLOT    := build/roc_slot_eco
ECO_TOP     := build/caerleon_roc_eco
ECO_HANDOFF := build/handoff_eco

# Outputs of the ECO's physical stage that the checks read besides its
# databases: the slot's stitch log, the top's setup with the ECO slot's
# views, and the constraints that the top's timing views were written from
ECO_SLOT_STITCH ?= $(ECO_SLOT)/5_scan.log
ECO_TOP_SETUP   ?= flow/caerleon_roc_eco/setup.tcl
ECO_VIEW_SDC    ?= $(ECO_TOP)/abstract/caerleon_roc.view.sdc

.PHONY: signoff signoff-slot-eco signoff-top-eco model-test-eco

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.2 to GDS at both levels, the ECO and its hand-off views, the
# sign-off of the ECO slot and then of the ECO top, which reads the slot's
# verdict, the ECO's proof and figures, and the own checks on its layouts,
# the full stop sweep among them. Every part runs even when an earlier one
# fails, and the target fails at the end if any did.
signoff: gds-slot gds-top handoff-eco
	status=0; \
	$(MAKE) signoff-slot-eco || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	$(MAKE) -k eq-slot-eco $(ECO_SLOT)/eco_summary.txt checks-eco check-views-eco cell-classes-eco \
		coverage-toggle-eco check-discard-sweep-eco || status=1; \
	exit $$status

# Whole sign-off of each ECO level, one level at a time. SO_OPTIONS adds
# options of the command, such as --record for a release.
SO_OPTIONS ?=

signoff-slot-eco: $(ECO)/applied $(ECO_SLOT)/8_final.gds
	$(SIGNOFF) run signoff/roc_slot_eco.toml -j $(SO_CORES) $(SO_OPTIONS)

signoff-top-eco: $(ECO)/applied $(ECO_TOP)/8_final.gds $(ECO_TOP)/start.odb $(ECO_SLOT)/abstract/roc_slot.lef
	$(SIGNOFF) run signoff/caerleon_roc_eco.toml -j $(SO_CORES) $(SO_OPTIONS)

# ----------------------------------------------------------------------------
# Own checks on the ECO
# ----------------------------------------------------------------------------
# Each target NAME-eco runs the target NAME of release 1.2 again, on the ECO
# slot's layout, release 1.2's top layout and the patched sources. Their
# reports go to the ECO's folders.
ECO_CHECK_VARIABLES = \
	SLOT_LAYOUT=$(ECO_SLOT) SLOT_CHECKS=$(ECO_SLOT) SLOT_STITCH=$(ECO_SLOT_STITCH) \
	TOP_LAYOUT=$(TOP) TOP_CHECKS=$(ECO_TOP) TOP_SETUP=$(ECO_TOP_SETUP) \
	SCAN_SLOT_NETLIST=$(ECO_SLOT)/8_final.v SCAN_TOP_NETLIST=$(TOP)/8_final.v TM2_DEF=$(TOP)/8_final.def \
	SOURCE_ROOT=$(ECO)/ EM_RUNS="roc_slot_eco caerleon_roc_eco" \
	VIEW_HANDOFF=$(ECO_HANDOFF) VIEW_CHECKS=$(ECO_TOP) VIEW_SDC=$(ECO_VIEW_SDC) \
	TOGGLE_DESIGN=designs/caerleon_roc_eco.json TOGGLE_RTL_ROOT=$(ECO)/rtl TOGGLE_DIR=build/coverage_eco \
	POWER_SLOT_DB=$(ECO_SLOT)/8_final.odb POWER_DIR=build/power_eco \
	POWER_SLOT_TABLE=build/signoff/roc_slot_eco/power/instances.tsv \
	POWER_TOP_TABLE=build/signoff/caerleon_roc_eco/power/instances.tsv

ECO_CHECKS := checks check-scan check-scan-slot check-scan-top check-xreset check-tm2 \
	check-clock-tree check-clock-tree-slot check-clock-tree-top check-reset-tree \
	check-reset-tree-slot check-reset-tree-top check-flat-timing check-em check-direct-close \
	check-slot-bench check-views check-view-timing check-lef-pins cell-classes coverage-toggle \
	power-groups enable-duty

.PHONY: $(addsuffix -eco,$(ECO_CHECKS))

$(addsuffix -eco,$(ECO_CHECKS)): %-eco: $(ECO)/applied
	$(MAKE) $* $(ECO_CHECK_VARIABLES)

# ----------------------------------------------------------------------------
# Patched model
# ----------------------------------------------------------------------------
# The model tests find the model and the vector files from their own place,
# so they run on a copy of the patched model and tests beside the vectors.
ECO_MODEL_TEST := build/eco_model_test

model-test-eco: $(ECO)/applied
	rm -rf $(ECO_MODEL_TEST) && mkdir -p $(ECO_MODEL_TEST)/tests
	cp -r $(ECO)/model $(ECO_MODEL_TEST)/
	cp -r $(ECO)/tests/model tests/cases $(ECO_MODEL_TEST)/tests/
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_MODEL_TEST)/tests/model

# ----------------------------------------------------------------------------
# Full stop sweep with a discarded interval
# ----------------------------------------------------------------------------
# The sign-off's slot bench sweeps a stop over every tenth cycle around a
# discarded clamped interval, to stay within its time. This run of the same
# bench sweeps every cycle.
SWEEP_DIR   := $(ECO_SLOT)/checks/discard_sweep
SWEEP_FILES := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MAP_MODELS) \
	$(addprefix $(ECO)/rtl/lib/,$(notdir $(RTL_LIB))) $(addprefix $(ECO)/rtl/slot/,$(notdir $(RTL_SLOT))) \
	$(addprefix $(ECO)/tb/,roc_ref_pkg.sv roc_tb_pkg.sv roc_slot_tb.sv)

.PHONY: check-discard-sweep-eco

check-discard-sweep-eco: $(ECO)/applied
	rm -rf $(SWEEP_DIR) && mkdir -p $(SWEEP_DIR)
	printf '%s\n' $(abspath $(SWEEP_FILES)) > $(SWEEP_DIR)/files.f
	$(call simulate,$(SWEEP_DIR)/files.f,roc_slot_tb,$(SWEEP_DIR)/sim.log,\
		$(SIM_RTL_OPTIONS) +seed=2 +discard_step=1 +watchdog_ms=150 +period_ns=7.142); status=$$?; \
	grep "BENCH" $(SWEEP_DIR)/sim.log | head -n 6; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(SWEEP_DIR)/sim.log || ! grep -q "^BENCH PASS" $(SWEEP_DIR)/sim.log; then \
		echo "FAIL  discard-sweep  status $$status, log $(SWEEP_DIR)/sim.log"; exit 1; fi; \
	echo "PASS  discard-sweep  every cycle, seed 2"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks of both ECO levels, side by side under make -j 2 with
# seven cores each
ECO_LEVELS := roc_slot_eco caerleon_roc_eco

.PHONY: ci-signoff-function-eco $(addprefix ci-function-,$(ECO_LEVELS))

ci-signoff-function-eco: $(addprefix ci-function-,$(ECO_LEVELS))

$(addprefix ci-function-,$(ECO_LEVELS)): ci-function-%:
	$(MAKE) ci-signoff-function LEVEL=$*
