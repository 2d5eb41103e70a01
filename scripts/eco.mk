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
		$(ECO_RTL_LIB) $(ECO_RTL_TOP) $(ECO_RTL_SLOT),$(TOP_ECO)/stages,$(TOP_CLOCKS),$(TOP_RESETS),,roc_slot)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The script starts once the rebuilt base equals the committed record of
# release 1.4 (scripts/base.mk). It joins spares on release 1.4's final top
# database and routes the touched nets; it writes the final database, DEF, netlist and the
# constraints of each mode, and its report of the spares and nets.
ECO_FLOW := flow/caerleon_roc_eco/setup.tcl flow/caerleon_roc_eco/functions.tcl $(FLOW_LIB) $(FLOW_HOOKS) \
	$(SLOT)/abstract/roc_slot.lef

.PHONY: eco-top

eco-top: $(TOP_ECO)/8_final.gds $(TOP_ECO)/8_final.png $(TOP_ECO)/8_final.insertion $(TOP_ECO)/abstract/caerleon_roc.lef

$(TOP_ECO)/8_final.odb: $(TOP)/8_final.odb $(BASE)/checked flow/caerleon_roc_eco/eco.tcl $(ECO_FLOW)
	mkdir -p $(TOP_ECO)
	$(call layout,flow/caerleon_roc_eco/eco.tcl,$(TOP_ECO)/8_final.log)

# Parasitics by the open timer's extractor from the DEF, as for the base
$(TOP_ECO)/8_final_slow.spef $(TOP_ECO)/8_final_typ.spef $(TOP_ECO)/8_final_fast.spef &: $(TOP_ECO)/8_final.odb \
		flow/lib/extract.tcl flow/lib/kit.tcl
	$(call open_layout,flow/lib/extract.tcl,$(TOP_ECO)/8_extract.log,\
		EXTRACT_DEF=$(TOP_ECO)/8_final.def EXTRACT_PREFIX=$(TOP_ECO)/8_final \
		EXTRACT_LEFS="$(KIT_LEFS) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef")

$(TOP_ECO)/8_final.insertion: $(TOP_ECO)/8_final_slow.spef flow/caerleon_roc_eco/report.tcl $(ECO_FLOW)
	$(call layout,flow/caerleon_roc_eco/report.tcl,$(TOP_ECO)/8_report.log)

# The release 1.4 slot's layout goes in whole, as in the base.
$(TOP_ECO)/8_final.gds: $(TOP_ECO)/8_final.odb $(SLOT)/8_final.gds flow/lib/stream.py
	$(call stream,$(TOP_ECO)/8_final.def,$@,$(KIT_LEFS) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef,\
		$(KIT_GDS) $(COEF_GDS) $(SLOT)/8_final.gds)

$(TOP_ECO)/8_final.png: $(TOP_ECO)/8_final.odb flow/lib/picture.tcl
	$(call picture,$(TOP_ECO)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef)

# The used spares and the rerouted nets over the whole die
$(TOP_ECO)/8_final_eco.png: $(TOP_ECO)/8_final.odb flow/caerleon_roc_eco/picture.tcl
	$(call picture_of,flow/caerleon_roc_eco/picture.tcl,$(TOP_ECO)/8_final.def,$@,\
		$(KIT_LEFS) $(MAP_LEF) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef)

# One session for each corner, from constraints without the input drivers
$(TOP_ECO)/abstract/caerleon_roc.lef: $(TOP_ECO)/8_final.insertion flow/caerleon_roc_eco/abstract.tcl $(ECO_FLOW)
	mkdir -p $(TOP_ECO)/abstract
	$(call layout,flow/caerleon_roc_eco/abstract.tcl,$(TOP_ECO)/abstract/slow.log,FLOW_CORNERS=slow)
	$(call layout,flow/caerleon_roc_eco/abstract.tcl,$(TOP_ECO)/abstract/fast.log,FLOW_CORNERS=fast)
	$(call layout,flow/caerleon_roc_eco/abstract.tcl,$(TOP_ECO)/abstract/typ.log,FLOW_CORNERS=typ)

# Release 1.4's top, the start of the sign-off's [frozen] comparison, in
# database form from its final DEF
$(TOP_ECO)/start.odb: $(TOP)/8_final.odb $(SLOT)/abstract/roc_slot.lef flow/caerleon_roc_eco/start.tcl
	mkdir -p $(TOP_ECO)
	$(call open_layout,flow/caerleon_roc_eco/start.tcl,$(TOP_ECO)/start.log,\
		START_DEF=$(TOP)/8_final.def START_ODB=$@ START_LEFS="$(KIT_LEFS) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef")

# The same around the register file and its spare groups
$(TOP_ECO)/8_final_eco_registers.png: $(TOP_ECO)/8_final.odb flow/caerleon_roc_eco/picture.tcl
	$(call picture_of,flow/caerleon_roc_eco/picture.tcl,$(TOP_ECO)/8_final.def,$@,\
		$(KIT_LEFS) $(MAP_LEF) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef,1380 600 1720 960)

# ----------------------------------------------------------------------------
# Floorplan and spares of the ECO top
# ----------------------------------------------------------------------------
# The base's floorplan checks on the final ECO top, with the spares that the
# ECO joined counted as used: exactly those of its list.
.PHONY: check-floorplan-eco check-spares-used-bad

check-floorplan-eco: $(TOP_ECO)/8_final.odb scripts/check_floorplan.tcl
	$(call layout,scripts/check_floorplan.tcl,$(TOP_ECO)/check_routed.log,CHECK_LEVEL=caerleon_roc \
		CHECK_DB=$(TOP_ECO)/8_final.odb CHECK_STAGE=routed CHECK_USED_SPARES=$(TOP_ECO)/eco_spares.txt)
	grep -h "^PASS\|^FAIL" $(TOP_ECO)/check_routed.log

# The ECO top against a list without its first spare, which the check must
# find in use and unlisted
SPARES_USED_BAD := $(TOP_ECO)/checks/spares_used_bad

check-spares-used-bad: $(TOP_ECO)/8_final.odb scripts/check_floorplan.tcl
	rm -rf $(SPARES_USED_BAD) && mkdir -p $(SPARES_USED_BAD)
	tail -n +2 $(TOP_ECO)/eco_spares.txt > $(SPARES_USED_BAD)/spares.txt
	! ( $(call layout_check,scripts/check_floorplan.tcl,$(SPARES_USED_BAD)/check.log,CHECK_LEVEL=caerleon_roc \
		CHECK_DB=$(TOP_ECO)/8_final.odb CHECK_STAGE=routed CHECK_USED_SPARES=$(SPARES_USED_BAD)/spares.txt) )
	$(call caught,$(SPARES_USED_BAD)/check.log,^FAIL  spares in use  *[0-9]* spares drive a net$(comma) [0-9]* listed by the ECO$(comma) 1 not listed ($(shell head -1 $(TOP_ECO)/eco_spares.txt)))

# ----------------------------------------------------------------------------
# Patched model and its vectors
# ----------------------------------------------------------------------------
# The ECO's vector files in tests/cases/eco are committed, and this target
# writes them again with the patched generator. The base keeps its own.
ECO_VECTORS := tests/cases/eco

.PHONY: vectors-eco model-test-eco

vectors-eco: $(ECO)/applied
	$(PYTHON) $(ECO)/model/gen_vectors.py --direct-lags $(DIRECT_LAGS) --out $(ECO_VECTORS)

# The model tests find the model and the vector files from their own place,
# so the ECO's vectors are copied beside the patched tests first.
model-test-eco: $(ECO)/applied
	rm -rf $(ECO)/tests/cases && mkdir -p $(ECO)/tests/cases
	cp -r $(ECO_VECTORS) $(ECO)/tests/cases/
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO)/tests/model

# ----------------------------------------------------------------------------
# Long run on the patched sources
# ----------------------------------------------------------------------------
# test=long of the patched bench on the patched RTL (scripts/long.mk), which
# reads the ECO's vector files from its own tests/cases/eco
.PHONY: long-test-eco

long-test-eco: THREADS := 1

long-test-eco: $(ECO)/applied
	rm -rf $(ECO)/tests/cases && mkdir -p $(ECO)/tests/cases
	cp -r $(ECO_VECTORS) $(ECO)/tests/cases/
	$(call long_run,$(ECO),$(LONG_DIR)/eco)
