# ----------------------------------------------------------------------------
# Makefile
# Build of the slot partition and the top level
# ----------------------------------------------------------------------------

include tools/tools.mk

SLOT := build/roc_slot
TOP  := build/caerleon_roc

RTL_LIB  := $(sort $(wildcard rtl/lib/*.sv))
RTL_SLOT := $(sort $(wildcard rtl/slot/*.sv))
RTL_TOP  := $(sort $(wildcard rtl/top/*.sv))

FLOW_LIB := $(wildcard flow/lib/*.tcl)

KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
MAP_LEF  := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
COEF_LEF := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

.PHONY: synth-slot floorplan-slot place-slot abstract-slot eq-slot \
	synth-top floorplan-top place-top check-floorplan ci-flow

synth-slot:     $(SLOT)/1_synth.v
floorplan-slot: $(SLOT)/3_pdn.odb
place-slot:     $(SLOT)/5_place.odb $(SLOT)/5_place.png
abstract-slot:  $(SLOT)/abstract/roc_slot.lef
eq-slot:        $(SLOT)/eq/report.json
synth-top:      $(TOP)/1_synth.v
floorplan-top:  $(TOP)/3_pdn.odb
place-top:      $(TOP)/5_place.odb $(TOP)/5_place.png

ci-flow: $(SLOT)/5_place.odb eq-slot check-floorplan

# ----------------------------------------------------------------------------
# Slot partition
# ----------------------------------------------------------------------------
SLOT_FLOW := flow/roc_slot/setup.tcl $(FLOW_LIB)

$(SLOT)/1_synth.v: $(RTL_LIB) $(RTL_SLOT) constraints/roc_slot.func.sdc \
		constraints/roc_common.sdc tools/synth.tcl
	mkdir -p $(SLOT)
	$(call synthesize,roc_slot,$(SLOT),constraints/roc_slot.func.sdc,$(RTL_LIB) $(RTL_SLOT))

$(SLOT)/2_floorplan.odb: $(SLOT)/1_synth.v flow/roc_slot/floorplan.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/floorplan.tcl,$(SLOT)/2_floorplan.log)

$(SLOT)/3_pdn.odb: $(SLOT)/2_floorplan.odb flow/roc_slot/pdn.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/pdn.tcl,$(SLOT)/3_pdn.log)

$(SLOT)/4_scan.odb: $(SLOT)/3_pdn.odb flow/roc_slot/scan.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/scan.tcl,$(SLOT)/4_scan.log)

$(SLOT)/5_place.odb: $(SLOT)/4_scan.odb flow/roc_slot/place.tcl \
		constraints/roc_slot.shift.sdc $(SLOT_FLOW)
	$(call layout,flow/roc_slot/place.tcl,$(SLOT)/5_place.log)

$(SLOT)/5_place.png: $(SLOT)/5_place.odb flow/lib/picture.tcl
	$(call picture,$(SLOT)/5_place.def,$@,$(KIT_LEFS) $(MAP_LEF))

# One session for each corner, from constraints without the input drivers
$(SLOT)/abstract/roc_slot.lef: $(SLOT)/5_place.odb flow/roc_slot/abstract.tcl $(SLOT_FLOW)
	mkdir -p $(SLOT)/abstract
	$(call layout,flow/roc_slot/abstract.tcl,$(SLOT)/abstract/slow.log,FLOW_CORNERS=slow)
	$(call layout,flow/roc_slot/abstract.tcl,$(SLOT)/abstract/fast.log,FLOW_CORNERS=fast)
	$(call layout,flow/roc_slot/abstract.tcl,$(SLOT)/abstract/typ.log,FLOW_CORNERS=typ)

$(SLOT)/eq/report.json: $(SLOT)/5_place.odb $(RTL_LIB) $(RTL_SLOT) tools/tools.mk
	$(call equivalence,roc_slot,$(SLOT)/eq,$(SLOT)/5_place.v,$(RTL_LIB) $(RTL_SLOT),$(SLOT)/stages,clk,rst_n)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_FLOW := flow/caerleon_roc/setup.tcl $(FLOW_LIB) $(SLOT)/abstract/roc_slot.lef

$(TOP)/1_synth.v: $(RTL_LIB) $(RTL_TOP) $(RTL_SLOT) constraints/caerleon_roc.func.sdc \
		constraints/roc_common.sdc tools/synth.tcl
	mkdir -p $(TOP)
	$(call synthesize,caerleon_roc,$(TOP),constraints/caerleon_roc.func.sdc,\
		$(RTL_LIB) $(RTL_TOP) $(RTL_SLOT),roc_slot)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/caerleon_roc/floorplan.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/caerleon_roc/pdn.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/pdn.tcl,$(TOP)/3_pdn.log)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb flow/caerleon_roc/scan.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/scan.tcl,$(TOP)/4_scan.log)

$(TOP)/5_place.odb: $(TOP)/4_scan.odb flow/caerleon_roc/place.tcl \
		constraints/caerleon_roc.shift.sdc $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/place.tcl,$(TOP)/5_place.log)

$(TOP)/5_place.png: $(TOP)/5_place.odb flow/lib/picture.tcl
	$(call picture,$(TOP)/5_place.def,$@,$(KIT_LEFS) $(MAP_LEF) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(SLOT)/4_scan.odb $(SLOT)/5_place.odb $(TOP)/4_scan.odb scripts/check_floorplan.tcl
	$(call layout,scripts/check_floorplan.tcl,$(SLOT)/check_start.log,\
		CHECK_LEVEL=roc_slot CHECK_DB=$(SLOT)/4_scan.odb CHECK_STAGE=start)
	$(call layout,scripts/check_floorplan.tcl,$(SLOT)/check_placed.log,\
		CHECK_LEVEL=roc_slot CHECK_DB=$(SLOT)/5_place.odb CHECK_STAGE=placed)
	$(call layout,scripts/check_floorplan.tcl,$(TOP)/check_start.log,\
		CHECK_LEVEL=caerleon_roc CHECK_DB=$(TOP)/4_scan.odb CHECK_STAGE=start)
	grep -h "^PASS\|^FAIL" $(SLOT)/check_start.log $(SLOT)/check_placed.log $(TOP)/check_start.log

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------
PYTHON      ?= python3
DIRECT_LAGS := $(shell sed -n 's/.*parameter int DIRECT_LAGS *= *\([0-9]*\).*/\1/p' rtl/slot/roc_slot.sv)
VECTORS     := tests/cases/vectors_basic_coef.hex tests/cases/vectors_basic_records.hex \
	tests/cases/vectors_basic_samples.hex

.PHONY: model-test vectors

model-test:
	$(PYTHON) -m pytest -q tests/model

# The vector files are committed; this target writes them again from the model.
vectors: model/gen_vectors.py $(wildcard model/roc/*.py)
	$(PYTHON) model/gen_vectors.py --direct-lags $(DIRECT_LAGS) --out tests/cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF  ?= signoff
LEVEL    ?= roc_slot
SO_CORES ?= 8

.PHONY: bench ci-install ci-signoff-function ci-early

bench:
	$(SIGNOFF) run signoff/caerleon_roc.toml --only bench -j $(SO_CORES) --out build/signoff/bench

ci-install:
	$(PYTHON) -m pip install --quiet pytest docutils

ci-signoff-function:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench,mutants -j $(SO_CORES) \
		--out build/signoff/$(LEVEL).function

# The slot is judged on its placed layout, the top on its synthesized netlist.
EARLY_roc_slot     := $(SLOT)/5_place.def
EARLY_caerleon_roc := $(TOP)/1_synth.v

ci-early: $(EARLY_$(LEVEL))
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(EARLY_$(LEVEL)) -j $(SO_CORES)
