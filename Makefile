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
KIT_GDS  := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MAP_GDS  := $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
COEF_GDS := $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

.PHONY: synth-slot floorplan-slot place-slot cts-slot route-slot eco-slot gds-slot abstract-slot \
	eq-slot eq-slot-bad synth-top floorplan-top place-top cts-top route-top eco-top gds-top \
	check-floorplan check-floorplan-routed check-floorplan-bad check-spares-bad check-spare-pins-bad \
	ci-flow

synth-slot:     $(SLOT)/1_synth.v
floorplan-slot: $(SLOT)/3_pdn.odb
place-slot:     $(SLOT)/5_place.odb $(SLOT)/5_place.png
cts-slot:       $(SLOT)/6_cts.odb
route-slot:     $(SLOT)/7_route.odb
eco-slot:       $(SLOT)/7_eco.odb
gds-slot:       $(SLOT)/8_final.gds $(SLOT)/8_final.png $(SLOT)/8_final.insertion
abstract-slot:  $(SLOT)/abstract/roc_slot.lef
eq-slot:        $(SLOT)/eq/report.json
synth-top:      $(TOP)/1_synth.v
floorplan-top:  $(TOP)/3_pdn.odb
place-top:      $(TOP)/5_place.odb $(TOP)/5_place.png
cts-top:        $(TOP)/6_cts.odb
route-top:      $(TOP)/7_route.odb
eco-top:        $(TOP)/7_eco.odb
gds-top:        $(TOP)/8_final.gds $(TOP)/8_final.png $(TOP)/8_final.insertion

ci-flow: $(SLOT)/5_place.odb eq-slot check-floorplan

# ----------------------------------------------------------------------------
# Slot partition
# ----------------------------------------------------------------------------
SLOT_FLOW := flow/roc_slot/setup.tcl $(FLOW_LIB) $(FLOW_HOOKS)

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

$(SLOT)/6_cts.odb: $(SLOT)/5_place.odb flow/roc_slot/cts.tcl flow/lib/trees.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/cts.tcl,$(SLOT)/6_cts.log)

$(SLOT)/7_route.odb: $(SLOT)/6_cts.odb flow/roc_slot/route.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/route.tcl,$(SLOT)/7_route.log)

$(SLOT)/7_eco.odb: $(SLOT)/7_route.odb flow/roc_slot/eco.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/eco.tcl,$(SLOT)/7_eco.log)

$(SLOT)/8_final.odb: $(SLOT)/7_eco.odb flow/roc_slot/finish.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/finish.tcl,$(SLOT)/8_final.log)

$(SLOT)/8_final_slow.spef $(SLOT)/8_final_typ.spef $(SLOT)/8_final_fast.spef &: $(SLOT)/8_final.odb flow/lib/extract.tcl flow/lib/kit.tcl
	$(call open_layout,flow/lib/extract.tcl,$(SLOT)/8_extract.log,\
		EXTRACT_DEF=$(SLOT)/8_final.def EXTRACT_PREFIX=$(SLOT)/8_final EXTRACT_LEFS="$(KIT_LEFS) $(MAP_LEF)")

$(SLOT)/8_final.insertion: $(SLOT)/8_final_slow.spef flow/roc_slot/report.tcl $(SLOT_FLOW)
	$(call layout,flow/roc_slot/report.tcl,$(SLOT)/8_report.log)

$(SLOT)/8_final.gds: $(SLOT)/8_final.odb flow/lib/stream.py
	$(call stream,$(SLOT)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF),$(KIT_GDS) $(MAP_GDS))

$(SLOT)/8_final.png: $(SLOT)/8_final.odb flow/lib/picture.tcl
	$(call picture,$(SLOT)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF))

# The top is built against the routed slot. One session for each corner,
# from constraints without the input drivers.
$(SLOT)/abstract/roc_slot.lef: $(SLOT)/8_final.insertion flow/roc_slot/abstract.tcl $(SLOT_FLOW)
	mkdir -p $(SLOT)/abstract
	$(call layout,flow/roc_slot/abstract.tcl,$(SLOT)/abstract/slow.log,FLOW_CORNERS=slow)
	$(call layout,flow/roc_slot/abstract.tcl,$(SLOT)/abstract/fast.log,FLOW_CORNERS=fast)
	$(call layout,flow/roc_slot/abstract.tcl,$(SLOT)/abstract/typ.log,FLOW_CORNERS=typ)

$(SLOT)/eq/report.json: $(SLOT)/5_place.odb $(RTL_LIB) $(RTL_SLOT) tools/tools.mk
	$(call equivalence,roc_slot,$(SLOT)/eq,$(SLOT)/5_place.v,$(RTL_LIB) $(RTL_SLOT),$(SLOT)/stages,clk,rst_n)

# Once the placed netlist is proven, the same proof on a copy with
# drn_data[10] inverted must find a difference at that output.
EQ_BAD := $(SLOT)/checks/eq_bad

eq-slot-bad: $(SLOT)/eq/report.json tests/cases/invert_port.py
	rm -rf $(EQ_BAD) && mkdir -p $(EQ_BAD)
	$(PYTHON) tests/cases/invert_port.py $(SLOT)/5_place.v $(EQ_BAD)/roc_slot.v --port 'drn_data[10]'
	$(call equivalence,roc_slot,$(EQ_BAD)/proof,$(EQ_BAD)/roc_slot.v,$(RTL_LIB) $(RTL_SLOT),\
		$(SLOT)/stages,clk,rst_n,drn_data[10])

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_FLOW := flow/caerleon_roc/setup.tcl $(FLOW_LIB) $(FLOW_HOOKS) $(SLOT)/abstract/roc_slot.lef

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

$(TOP)/6_cts.odb: $(TOP)/5_place.odb flow/caerleon_roc/cts.tcl flow/lib/trees.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/cts.tcl,$(TOP)/6_cts.log)

$(TOP)/7_route.odb: $(TOP)/6_cts.odb flow/caerleon_roc/route.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/route.tcl,$(TOP)/7_route.log)

$(TOP)/7_eco.odb: $(TOP)/7_route.odb flow/caerleon_roc/eco.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/eco.tcl,$(TOP)/7_eco.log)

$(TOP)/8_final.odb: $(TOP)/7_eco.odb flow/caerleon_roc/finish.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/finish.tcl,$(TOP)/8_final.log)

$(TOP)/8_final_slow.spef $(TOP)/8_final_typ.spef $(TOP)/8_final_fast.spef &: $(TOP)/8_final.odb flow/lib/extract.tcl flow/lib/kit.tcl
	$(call open_layout,flow/lib/extract.tcl,$(TOP)/8_extract.log,\
		EXTRACT_DEF=$(TOP)/8_final.def EXTRACT_PREFIX=$(TOP)/8_final \
		EXTRACT_LEFS="$(KIT_LEFS) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef")

$(TOP)/8_final.insertion: $(TOP)/8_final_slow.spef flow/caerleon_roc/report.tcl $(TOP_FLOW)
	$(call layout,flow/caerleon_roc/report.tcl,$(TOP)/8_report.log)

# The slot's own layout, with its map macros, goes in whole.
$(TOP)/8_final.gds: $(TOP)/8_final.odb $(SLOT)/8_final.gds flow/lib/stream.py
	$(call stream,$(TOP)/8_final.def,$@,$(KIT_LEFS) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef,\
		$(KIT_GDS) $(COEF_GDS) $(SLOT)/8_final.gds)

$(TOP)/8_final.png: $(TOP)/8_final.odb flow/lib/picture.tcl
	$(call picture,$(TOP)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef)

# One session for each corner, from constraints without the input drivers
$(TOP)/abstract/caerleon_roc.lef: $(TOP)/8_final.insertion flow/caerleon_roc/abstract.tcl $(TOP_FLOW)
	mkdir -p $(TOP)/abstract
	$(call layout,flow/caerleon_roc/abstract.tcl,$(TOP)/abstract/slow.log,FLOW_CORNERS=slow)
	$(call layout,flow/caerleon_roc/abstract.tcl,$(TOP)/abstract/fast.log,FLOW_CORNERS=fast)
	$(call layout,flow/caerleon_roc/abstract.tcl,$(TOP)/abstract/typ.log,FLOW_CORNERS=typ)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# For each level: layout, abstract, timing views and parasitics for each
# corner, the synthesized and final netlists, and the constraints of each
# mode as the final layout resolves them.
HANDOFF := build/handoff

.PHONY: handoff

# $(call hand_off,LEVEL,BUILD_DIR)
define hand_off
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2)/8_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/abstract/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in slow typ fast; do \
		cp $(2)/abstract/$(1)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib && \
		cp $(2)/8_final_$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp $(2)/1_synth.v $(HANDOFF)/$(1)/$(1).synth.v
	cp $(2)/8_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/8_final.func.sdc $(HANDOFF)/$(1)/$(1).func.sdc
	cp $(2)/8_final.shift.sdc $(HANDOFF)/$(1)/$(1).shift.sdc
endef

handoff: $(SLOT)/8_final.gds $(SLOT)/abstract/roc_slot.lef \
		$(TOP)/8_final.gds $(TOP)/abstract/caerleon_roc.lef
	$(call hand_off,roc_slot,$(SLOT))
	$(call hand_off,caerleon_roc,$(TOP))
	ls -l $(HANDOFF)/roc_slot $(HANDOFF)/caerleon_roc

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

# The routed databases show the spare flops on the leaves of the built tree.
check-floorplan-routed: $(SLOT)/8_final.odb $(TOP)/8_final.odb scripts/check_floorplan.tcl
	$(call layout,scripts/check_floorplan.tcl,$(SLOT)/check_routed.log,\
		CHECK_LEVEL=roc_slot CHECK_DB=$(SLOT)/8_final.odb CHECK_STAGE=routed)
	$(call layout,scripts/check_floorplan.tcl,$(TOP)/check_routed.log,\
		CHECK_LEVEL=caerleon_roc CHECK_DB=$(TOP)/8_final.odb CHECK_STAGE=routed)
	grep -h "^PASS\|^FAIL" $(SLOT)/check_routed.log $(TOP)/check_routed.log

# The placed slot with its first map macro mirrored, so that its pins face
# north, away from the slot's logic
FLOORPLAN_BAD := $(SLOT)/checks/floorplan_bad

check-floorplan-bad: scripts/check_floorplan.tcl tests/cases/turn_map_macro.tcl
	rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	$(call layout,tests/cases/turn_map_macro.tcl,$(FLOORPLAN_BAD)/plant.log,\
		BAD_IN=$(SLOT)/5_place.odb BAD_OUT=$(FLOORPLAN_BAD)/planted.odb)
	! ( $(call layout_check,scripts/check_floorplan.tcl,$(FLOORPLAN_BAD)/check.log,\
		CHECK_LEVEL=roc_slot CHECK_DB=$(FLOORPLAN_BAD)/planted.odb CHECK_STAGE=placed) )
	$(call caught,$(FLOORPLAN_BAD)/check.log,^FAIL  orientation  *u_map[0-9].u_macro [A-Z0-9]*$(comma) pins face north$(comma) want south)

# The placed slot with spare group 5 deleted, which leaves one group short
# and the rows below it more than 150 um from the nearest group
SPARES_BAD := $(SLOT)/checks/spares_bad

check-spares-bad: scripts/check_floorplan.tcl tests/cases/remove_spare_group.tcl
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	$(call layout,tests/cases/remove_spare_group.tcl,$(SPARES_BAD)/plant.log,\
		BAD_IN=$(SLOT)/5_place.odb BAD_OUT=$(SPARES_BAD)/planted.odb BAD_GROUP=5)
	! ( $(call layout_check,scripts/check_floorplan.tcl,$(SPARES_BAD)/check.log,\
		CHECK_LEVEL=roc_slot CHECK_DB=$(SPARES_BAD)/planted.odb CHECK_STAGE=placed) )
	$(call caught,$(SPARES_BAD)/check.log,^FAIL  spare groups  *15 groups$(comma) want 16$(comma) 0 without)
	$(call caught,$(SPARES_BAD)/check.log,^FAIL  spare reach  *[0-9]* open row sites$(comma) farthest [0-9.]* um from a group at)

# The placed slot with the first inverter of spare group 5 driving the
# second, as a metal-only ECO would join it
SPARE_PINS_BAD := $(SLOT)/checks/spare_pins_bad

check-spare-pins-bad: scripts/check_floorplan.tcl tests/cases/join_spare.tcl
	rm -rf $(SPARE_PINS_BAD) && mkdir -p $(SPARE_PINS_BAD)
	$(call layout,tests/cases/join_spare.tcl,$(SPARE_PINS_BAD)/plant.log,\
		BAD_IN=$(SLOT)/5_place.odb BAD_OUT=$(SPARE_PINS_BAD)/planted.odb BAD_GROUP=5)
	! ( $(call layout_check,scripts/check_floorplan.tcl,$(SPARE_PINS_BAD)/check.log,\
		CHECK_LEVEL=roc_slot CHECK_DB=$(SPARE_PINS_BAD)/planted.odb CHECK_STAGE=placed) )
	$(call caught,$(SPARE_PINS_BAD)/check.log,^FAIL  spare pins  *1 inputs not on a tie of their group (spare_g05_inv_1/A)$(comma) 1 outputs that drive a net (spare_g05_inv_0/Y))

# ----------------------------------------------------------------------------
# Spare cells pictured
# ----------------------------------------------------------------------------
# The final layout of each level with every spare group highlighted
.PHONY: spare-pictures

spare-pictures: $(SLOT)/8_final_spares.png $(TOP)/8_final_spares.png

$(SLOT)/8_final_spares.png: $(SLOT)/8_final.odb scripts/spare_picture.tcl
	$(call picture_of,scripts/spare_picture.tcl,$(SLOT)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF))

$(TOP)/8_final_spares.png: $(TOP)/8_final.odb scripts/spare_picture.tcl
	$(call picture_of,scripts/spare_picture.tcl,$(TOP)/8_final.def,$@,\
		$(KIT_LEFS) $(MAP_LEF) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef)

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

.PHONY: signoff bench ci-install ci-signoff-function ci-signoff-function-all ci-signoff-design ci-early \
	signoff-slot signoff-top

# Every level to GDS and its hand-off views, the sign-off of the slot and
# then of the top, which reads the slot's verdict, the placed slot's proof,
# the own checks, and the bench and planted faults at the 160 MHz period. Every part runs even when an earlier one fails, and
# the target fails at the end if any did. SO_OPTIONS adds options of the
# command, such as --record for a release.
SO_OPTIONS ?=

signoff: handoff
	status=0; \
	$(MAKE) signoff-slot || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k eq-slot checks check-floorplan check-floorplan-routed check-views cell-classes \
		coverage-toggle compare-timing spare-pictures model-test check-clock-share-bad \
		bench-period faults-period || status=1; \
	exit $$status

# Whole sign-off of each level on its final layout, one level at a time
signoff-slot: $(SLOT)/8_final.gds
	$(SIGNOFF) run signoff/roc_slot.toml -j $(SO_CORES) $(SO_OPTIONS)

signoff-top: $(TOP)/8_final.gds $(SLOT)/abstract/roc_slot.lef
	$(SIGNOFF) run signoff/caerleon_roc.toml -j $(SO_CORES) $(SO_OPTIONS)

bench:
	$(SIGNOFF) run signoff/caerleon_roc.toml --only bench -j $(SO_CORES) --out build/signoff/bench

ci-install:
	$(PYTHON) -m pip install --quiet pytest docutils

ci-signoff-function:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench,mutants,coverage -j $(SO_CORES) \
		--out build/signoff/$(LEVEL).function

# The function checks of both levels, side by side under make -j 2
LEVELS := roc_slot caerleon_roc

.PHONY: $(addprefix ci-function-,$(LEVELS))

ci-signoff-function-all: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(MAKE) ci-signoff-function LEVEL=$*

ci-signoff-design:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench -j $(SO_CORES) \
		--out build/signoff/$(LEVEL).design

# The slot is judged on its placed layout, the top on its synthesized netlist.
EARLY_roc_slot     := $(SLOT)/5_place.def
EARLY_caerleon_roc := $(TOP)/1_synth.v

ci-early: $(EARLY_$(LEVEL))
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(EARLY_$(LEVEL)) -j $(SO_CORES)

include scripts/checks.mk
include scripts/timing.mk
include scripts/scope.mk
include scripts/views.mk
include scripts/power.mk
include scripts/coverage.mk
include scripts/long.mk
include scripts/period.mk
