# ----------------------------------------------------------------------------
# long.mk
# Long top-level run outside the sign-off bench
# ----------------------------------------------------------------------------

# The testbench's run test=long goes 100,000 samples into an epoch of the
# reset length with every record checked against the bench's model, which
# the sign-off runs cannot afford. It runs on one core. long-test-bad plants
# each fault of LONG_FAULTS in a copy of the sources and succeeds only when
# the run fails on it with the fault's own line.

.PHONY: long-test long-test-bad

LONG_DIR      := build/long
LONG_BENCH    := $(addprefix tb/,roc_ref_pkg.sv roc_sb_pkg.sv roc_tb_pkg.sv roc_drain_pkg.sv caerleon_roc_tb.sv)
LONG_SOURCES  := $(RTL_LIB) $(RTL_SLOT) $(RTL_TOP) $(LONG_BENCH)
LONG_MODELS   := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MAP_MODELS) $(COEF_MODELS)
LONG_PLUSARGS := +test=long +period_ns=7.142

long-test long-test-bad: THREADS := 1

# $(call long_run,ROOT,WORK_DIR); runs the bench in ROOT on ROOT's sources and
# fails on a simulator error, a timeout, a BENCH FAIL or a missing BENCH PASS
long_run = rm -rf $(2) && mkdir -p $(2) && \
	printf '%s\n' $(abspath $(LONG_MODELS)) $(addprefix $(abspath $(1))/,$(LONG_SOURCES)) > $(2)/files.f && \
	start=$$(date +%s); \
	( cd $(1) && $(call simulate,$(abspath $(2))/files.f,caerleon_roc_tb,$(abspath $(2))/sim.log,$(SIM_LONG_OPTIONS) $(LONG_PLUSARGS)) ); \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -h "^long run\|^BENCH" $(2)/sim.log | head -20; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(2)/sim.log || ! grep -qx "BENCH PASS" $(2)/sim.log; then \
		echo "FAIL  long  status $$status after $$seconds s, log $(2)/sim.log"; exit 1; fi; \
	echo "PASS  long  $$seconds s, log $(2)/sim.log"

long-test: $(LONG_SOURCES) tests/cases/vectors_basic_coef.hex
	$(call long_run,.,$(LONG_DIR)/good)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each patch in tests/cases is applied to a copy of rtl/, tb/ and tests/cases,
# and the run must fail with the line given for it.
LONG_FAULTS := mutant_top6_cubic mutant_slot1_position mutant_top105_index

LONG_CAUGHT_mutant_top6_cubic     := ^BENCH FAIL: .*slot 3 run 0 record 42 (header
LONG_CAUGHT_mutant_slot1_position := ^BENCH FAIL: .*slot 0 run 0 record 0 (header
LONG_CAUGHT_mutant_top105_index   := ^BENCH FAIL: long run, index past 65,535: EPOCH_NUM

# $(call long_fault,NAME)
define long_fault
	rm -rf $(LONG_DIR)/$(1) && mkdir -p $(LONG_DIR)/$(1)/src/tests
	cp -r rtl tb $(LONG_DIR)/$(1)/src/
	cp -r tests/cases $(LONG_DIR)/$(1)/src/tests/
	patch -d $(LONG_DIR)/$(1)/src -p1 --quiet < tests/cases/$(1).patch
	! ( $(call long_run,$(LONG_DIR)/$(1)/src,$(LONG_DIR)/$(1)/run) )
	$(call caught,$(LONG_DIR)/$(1)/run/sim.log,$(LONG_CAUGHT_$(1)))

endef

long-test-bad: $(LONG_SOURCES) $(foreach fault,$(LONG_FAULTS),tests/cases/$(fault).patch)
	$(foreach fault,$(LONG_FAULTS),$(call long_fault,$(fault)))

# ----------------------------------------------------------------------------
# Run length
# ----------------------------------------------------------------------------
# The sample and record of slot 3 at which an inverted bit 16 of its cubic
# words first changes an output, from the model on the run's own samples
.PHONY: long-margin

long-margin: model/cubic_margin.py tests/cases/vectors_basic_coef.hex
	$(PYTHON) model/cubic_margin.py --direct-lags $(DIRECT_LAGS)
