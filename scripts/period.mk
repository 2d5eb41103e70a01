# ----------------------------------------------------------------------------
# period.mk
# Function checks at another clk_core period
# ----------------------------------------------------------------------------

# The 160 MHz speed grade runs revision 3's RTL with a 6.25 ns clk_core. The
# testbench must hold at either period before it is locked for it, so these
# targets write each level's design description, limits and configuration
# with BENCH_PERIOD under build/period/ and run the function checks of the
# sign-off on them, the bench group as the sign-off runs it. The committed
# files keep the release's 7.142 ns.

.PHONY: bench-period slot-bench-period faults-period $(addprefix bench-period-,$(LEVELS)) $(addprefix faults-period-,$(LEVELS))

BENCH_PERIOD ?= 6.25
PERIOD_DIR    = build/period/$(BENCH_PERIOD)
PERIOD_INPUTS = scripts/period_config.py $(wildcard designs/*.json) $(wildcard signoff/*.toml)

$(PERIOD_DIR)/%.toml: $(PERIOD_INPUTS)
	$(PYTHON) scripts/period_config.py --level $* --period $(BENCH_PERIOD) --out $(PERIOD_DIR)

bench-period: $(addprefix bench-period-,$(LEVELS)) slot-bench-period

# The slot bench runs in the sign-off only inside coverage and mutants
slot-bench-period:
	$(MAKE) check-slot-bench CORE_PERIOD=$(BENCH_PERIOD)

$(addprefix bench-period-,$(LEVELS)): bench-period-%: $(PERIOD_DIR)/%.toml
	$(SIGNOFF) run $(PERIOD_DIR)/$*.toml --only design,bench -j $(SO_CORES) \
		--out build/signoff/$*.bench-$(BENCH_PERIOD)

faults-period: $(addprefix faults-period-,$(LEVELS))

$(addprefix faults-period-,$(LEVELS)): faults-period-%: $(PERIOD_DIR)/%.toml
	$(SIGNOFF) run $(PERIOD_DIR)/$*.toml --only faults -j $(SO_CORES) \
		--out build/signoff/$*.faults-$(BENCH_PERIOD)
