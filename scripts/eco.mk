# ----------------------------------------------------------------------------
# eco.mk
# Release 1.5: patched sources, resynthesized top and its proof
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. Each patch in eco/ applies to a copy
# of rtl/, tb/, model/ and the model's tests under build/eco, in the order
# of their names, and the ECO's design files name those copies.
ECO         := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_LIB) $(RTL_SLOT) $(RTL_TOP) $(wildcard tb/*.sv) $(wildcard model/*.py model/roc/*.py) \
	$(wildcard tests/model/*.py)

.PHONY: eco-sources

eco-sources: $(ECO)/applied

$(ECO)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO) && mkdir -p $(ECO)
	cp -r rtl tb model $(ECO)/
	mkdir -p $(ECO)/tests && cp -r tests/model $(ECO)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

ECO_RTL_LIB  := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_LIB))
ECO_RTL_SLOT := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_SLOT))
ECO_RTL_TOP  := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_TOP))

# ----------------------------------------------------------------------------
# Resynthesized top
# ----------------------------------------------------------------------------
# The patched top RTL with the frozen settings, the slot a black box as in
# the base. Its netlist is the reference of the ECO's equivalence check in
# the sign-off, and the design that CI's early run judges.
TOP_ECO := build/caerleon_roc_eco

.PHONY: synth-top-eco eq-top-eco-synth

synth-top-eco: $(TOP_ECO)/1_synth.v

$(TOP_ECO)/1_synth.v: $(ECO)/applied constraints/caerleon_roc.func.sdc constraints/roc_common.sdc tools/synth.tcl
	mkdir -p $(TOP_ECO)
	$(call synthesize,caerleon_roc,$(TOP_ECO),constraints/caerleon_roc.func.sdc,\
		$(ECO_RTL_LIB) $(ECO_RTL_TOP) $(ECO_RTL_SLOT),roc_slot)

# The synthesized patched top against the patched RTL, every clock and reset
# of the top named
TOP_CLOCKS := clk_core clk_adc pclk clk_sys test_clk
TOP_RESETS := rst_core_n: 0$(comma) rst_adc_n: 0$(comma) presetn: 0$(comma) rst_sys_n

eq-top-eco-synth: $(TOP_ECO)/eq_synth/report.json

$(TOP_ECO)/eq_synth/report.json: $(TOP_ECO)/1_synth.v tools/tools.mk
	$(call equivalence,caerleon_roc,$(TOP_ECO)/eq_synth,$(TOP_ECO)/1_synth.v,\
		$(ECO_RTL_LIB) $(ECO_RTL_TOP) $(ECO_RTL_SLOT),$(TOP_ECO)/stages,$(TOP_CLOCKS),$(TOP_RESETS))
