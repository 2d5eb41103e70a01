# ----------------------------------------------------------------------------
# eco.mk
# Saturation-flag ECO of the slot and the top's views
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

# ----------------------------------------------------------------------------
# Slot resynthesis
# ----------------------------------------------------------------------------
# The patched RTL is synthesized with the frozen settings. Its netlist names
# the new registers and is the reference of the ECO's equivalence proof.
SLOT_ECO     := build/roc_slot_eco
ECO_RTL_LIB  := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_LIB))
ECO_RTL_SLOT := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_SLOT))

.PHONY: synth-slot-eco

synth-slot-eco: $(SLOT_ECO)/1_synth.v

$(SLOT_ECO)/1_synth.v: $(ECO)/applied constraints/roc_slot.func.sdc constraints/roc_common.sdc tools/synth.tcl
	mkdir -p $(SLOT_ECO)
	$(call synthesize,roc_slot,$(SLOT_ECO),constraints/roc_slot.func.sdc,$(ECO_RTL_LIB) $(ECO_RTL_SLOT))

# The registers that the patch adds, by the names that the ECO must give
# them, and the cells of their fan-in cones in the resynthesis
$(SLOT_ECO)/1_synth_cones.txt: $(SLOT)/1_synth.v $(SLOT_ECO)/1_synth.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --before $(SLOT)/1_synth.v --after $(SLOT_ECO)/1_synth.v --out $@ > /dev/null

# ----------------------------------------------------------------------------
# Slot ECO stage
# ----------------------------------------------------------------------------
# Each step reads the database of the one before, so a run goes on from the
# step that changed. The first reads the frozen slot's final database.
ECO_FLOW := flow/roc_slot_eco/setup.tcl flow/roc_slot/setup.tcl $(FLOW_LIB) $(FLOW_HOOKS)

$(SLOT_ECO)/2_logic.odb: $(SLOT)/8_final.odb $(SLOT_ECO)/1_synth.v flow/roc_slot_eco/logic.tcl $(ECO_FLOW)
	$(call layout,flow/roc_slot_eco/logic.tcl,$(SLOT_ECO)/2_logic.log)

$(SLOT_ECO)/3_place.odb: $(SLOT_ECO)/2_logic.odb flow/roc_slot_eco/place.tcl $(ECO_FLOW)
	$(call layout,flow/roc_slot_eco/place.tcl,$(SLOT_ECO)/3_place.log)

$(SLOT_ECO)/4_trees.odb: $(SLOT_ECO)/3_place.odb flow/roc_slot_eco/trees.tcl $(ECO_FLOW)
	$(call layout,flow/roc_slot_eco/trees.tcl,$(SLOT_ECO)/4_trees.log)

# The scan step's log holds the chain lengths that the scan checks read.
$(SLOT_ECO)/5_scan.odb: $(SLOT_ECO)/4_trees.odb flow/roc_slot_eco/scan.tcl $(ECO_FLOW)
	$(call layout,flow/roc_slot_eco/scan.tcl,$(SLOT_ECO)/5_scan.log)

$(SLOT_ECO)/6_route.odb: $(SLOT_ECO)/5_scan.odb flow/roc_slot_eco/route.tcl $(ECO_FLOW)
	$(call layout,flow/roc_slot_eco/route.tcl,$(SLOT_ECO)/6_route.log)

$(SLOT_ECO)/7_eco.odb: $(SLOT_ECO)/6_route.odb flow/roc_slot_eco/repair.tcl $(ECO_FLOW)
	$(call layout,flow/roc_slot_eco/repair.tcl,$(SLOT_ECO)/7_eco.log)

# The final step also writes the DEF, netlist, constraints of each mode,
# parasitics of each corner and the clock insertion.
$(SLOT_ECO)/8_final.odb: $(SLOT_ECO)/7_eco.odb flow/roc_slot_eco/finish.tcl $(ECO_FLOW)
	$(call layout,flow/roc_slot_eco/finish.tcl,$(SLOT_ECO)/8_final.log)

$(SLOT_ECO)/8_final.gds: $(SLOT_ECO)/8_final.odb flow/lib/stream.py
	$(call stream,$(SLOT_ECO)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF),$(KIT_GDS) $(MAP_GDS))

$(SLOT_ECO)/8_final.png: $(SLOT_ECO)/8_final.odb flow/lib/picture.tcl
	$(call picture,$(SLOT_ECO)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF))

# The new cells, highlighted over the part of the slot that holds them
$(SLOT_ECO)/8_final_cells.png: $(SLOT_ECO)/8_final.odb flow/roc_slot_eco/picture.tcl
	$(call picture_of,flow/roc_slot_eco/picture.tcl,$(SLOT_ECO)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF),150 170 900 440)

# One session for each corner, from constraints without the input drivers
$(SLOT_ECO)/abstract/roc_slot.lef: $(SLOT_ECO)/8_final.odb flow/roc_slot_eco/abstract.tcl $(ECO_FLOW)
	mkdir -p $(SLOT_ECO)/abstract
	$(call layout,flow/roc_slot_eco/abstract.tcl,$(SLOT_ECO)/abstract/slow.log,FLOW_CORNERS=slow)
	$(call layout,flow/roc_slot_eco/abstract.tcl,$(SLOT_ECO)/abstract/fast.log,FLOW_CORNERS=fast)
	$(call layout,flow/roc_slot_eco/abstract.tcl,$(SLOT_ECO)/abstract/typ.log,FLOW_CORNERS=typ)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The patched netlist against the patched RTL, with the hints of the
# resynthesis. The joined netlist is proven before it is placed, and the
# final netlist once routed.
.PHONY: eq-slot-eco eq-slot-eco-logic

eq-slot-eco-logic: $(SLOT_ECO)/eq_logic/report.json
eq-slot-eco:       $(SLOT_ECO)/eq/report.json

$(SLOT_ECO)/eq_logic/report.json: $(SLOT_ECO)/2_logic.odb tools/tools.mk
	$(call equivalence,roc_slot,$(SLOT_ECO)/eq_logic,$(SLOT_ECO)/2_logic.v,$(ECO_RTL_LIB) $(ECO_RTL_SLOT),\
		$(SLOT_ECO)/stages,clk,rst_n)

$(SLOT_ECO)/eq/report.json: $(SLOT_ECO)/8_final.odb tools/tools.mk
	$(call equivalence,roc_slot,$(SLOT_ECO)/eq,$(SLOT_ECO)/8_final.v,$(ECO_RTL_LIB) $(ECO_RTL_SLOT),\
		$(SLOT_ECO)/stages,clk,rst_n)

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# The top keeps its release 1.2 database. Its layout takes the ECO slot's
# LEF and GDS, and its abstract and timing views the ECO slot's views.
TOP_ECO      := build/caerleon_roc_eco
TOP_ECO_FLOW := flow/caerleon_roc_eco/setup.tcl $(FLOW_LIB) $(FLOW_HOOKS) \
	$(SLOT_ECO)/abstract/roc_slot.lef $(SLOT_ECO)/8_final.odb

$(TOP_ECO)/8_final.odb: $(TOP)/8_final.odb flow/caerleon_roc_eco/finish.tcl $(TOP_ECO_FLOW)
	mkdir -p $(TOP_ECO)
	$(call layout,flow/caerleon_roc_eco/finish.tcl,$(TOP_ECO)/8_final.log)

# Release 1.2's top layout, the start of the ECO's comparison, in the
# database form that the sign-off reads
$(TOP_ECO)/start.odb: $(TOP)/8_final.odb $(SLOT)/abstract/roc_slot.lef flow/caerleon_roc_eco/start.tcl
	mkdir -p $(TOP_ECO)
	$(call open_layout,flow/caerleon_roc_eco/start.tcl,$(TOP_ECO)/start.log,\
		START_DEF=$(TOP)/8_final.def START_ODB=$@ START_LEFS="$(KIT_LEFS) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef")

$(TOP_ECO)/8_final.gds: $(TOP_ECO)/8_final.odb $(SLOT_ECO)/8_final.gds $(SLOT_ECO)/abstract/roc_slot.lef flow/lib/stream.py
	$(call stream,$(TOP_ECO)/8_final.def,$@,$(KIT_LEFS) $(COEF_LEF) $(SLOT_ECO)/abstract/roc_slot.lef,\
		$(KIT_GDS) $(COEF_GDS) $(SLOT_ECO)/8_final.gds)

$(TOP_ECO)/8_final.png: $(TOP_ECO)/8_final.odb flow/lib/picture.tcl
	$(call picture,$(TOP_ECO)/8_final.def,$@,$(KIT_LEFS) $(MAP_LEF) $(COEF_LEF) $(SLOT_ECO)/abstract/roc_slot.lef)

$(TOP_ECO)/abstract/caerleon_roc.lef: $(TOP_ECO)/8_final.odb flow/caerleon_roc_eco/abstract.tcl $(TOP_ECO_FLOW)
	mkdir -p $(TOP_ECO)/abstract
	$(call layout,flow/caerleon_roc_eco/abstract.tcl,$(TOP_ECO)/abstract/slow.log,FLOW_CORNERS=slow)
	$(call layout,flow/caerleon_roc_eco/abstract.tcl,$(TOP_ECO)/abstract/fast.log,FLOW_CORNERS=fast)
	$(call layout,flow/caerleon_roc_eco/abstract.tcl,$(TOP_ECO)/abstract/typ.log,FLOW_CORNERS=typ)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The file set of the release hand-off, from the ECO databases. The top's
# layout and abstract views come from the ECO, its netlists, constraints
# and parasitics from its own unchanged database.
HANDOFF_ECO := build/handoff_eco

.PHONY: handoff-eco

# $(call hand_off_eco,LEVEL,DATABASE_DIR,VIEW_DIR)
define hand_off_eco
	rm -rf $(HANDOFF_ECO)/$(1) && mkdir -p $(HANDOFF_ECO)/$(1)
	cp $(3)/8_final.gds $(HANDOFF_ECO)/$(1)/$(1).gds
	cp $(3)/abstract/$(1).lef $(HANDOFF_ECO)/$(1)/$(1).lef
	for corner in slow typ fast; do \
		cp $(3)/abstract/$(1)_$$corner.lib $(HANDOFF_ECO)/$(1)/$(1)_$$corner.lib && \
		cp $(2)/8_final_$$corner.spef $(HANDOFF_ECO)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp $(2)/1_synth.v $(HANDOFF_ECO)/$(1)/$(1).synth.v
	cp $(2)/8_final.v $(HANDOFF_ECO)/$(1)/$(1).v
	cp $(2)/8_final.func.sdc $(HANDOFF_ECO)/$(1)/$(1).func.sdc
	cp $(2)/8_final.shift.sdc $(HANDOFF_ECO)/$(1)/$(1).shift.sdc
endef

handoff-eco: $(SLOT_ECO)/1_synth_cones.txt $(SLOT_ECO)/8_final.gds $(SLOT_ECO)/abstract/roc_slot.lef \
		$(TOP_ECO)/8_final.gds $(TOP_ECO)/abstract/caerleon_roc.lef
	$(call hand_off_eco,roc_slot,$(SLOT_ECO),$(SLOT_ECO))
	$(call hand_off_eco,caerleon_roc,$(TOP),$(TOP_ECO))
	ls -l $(HANDOFF_ECO)/roc_slot $(HANDOFF_ECO)/caerleon_roc

# ----------------------------------------------------------------------------
# Own checks of the ECO slot
# ----------------------------------------------------------------------------
# The frozen slot's clock, reset and scan checks on the ECO's final layout,
# as scripts/eco_signoff.mk runs them
.PHONY: checks-slot-eco

checks-slot-eco: check-clock-tree-slot-eco check-reset-tree-slot-eco check-scan-slot-eco

# ----------------------------------------------------------------------------
# Run record figures
# ----------------------------------------------------------------------------
# The same figures of the frozen and the ECO slot, and the comparison of
# their wiring, grid layers, chains and proof
$(SLOT_ECO)/figures_before.tsv: $(SLOT)/8_final.odb $(SLOT_ECO)/2_logic.odb scripts/eco_figures.tcl $(ECO_FLOW)
	$(call layout,scripts/eco_figures.tcl,$(SLOT_ECO)/figures_before.log,\
		FIGURES_DIR=$(SLOT) FIGURES_OUT=$@ FIGURES_TAPS=$(SLOT_ECO)/2_logic.taps)

$(SLOT_ECO)/figures_after.tsv: $(SLOT_ECO)/8_final.odb scripts/eco_figures.tcl $(ECO_FLOW)
	$(call layout,scripts/eco_figures.tcl,$(SLOT_ECO)/figures_after.log,\
		FIGURES_DIR=$(SLOT_ECO) FIGURES_OUT=$@ FIGURES_TAPS=$(SLOT_ECO)/2_logic.taps)

$(SLOT_ECO)/eco_summary.txt: $(SLOT_ECO)/figures_before.tsv $(SLOT_ECO)/figures_after.tsv \
		$(SLOT)/8_final.gds $(SLOT_ECO)/8_final.gds $(SLOT_ECO)/eq/report.json scripts/eco_summary.py
	$(PYTHON) scripts/eco_summary.py --out $@ \
		--before $(SLOT_ECO)/figures_before.tsv --after $(SLOT_ECO)/figures_after.tsv \
		--before-def $(SLOT)/8_final.def --after-def $(SLOT_ECO)/8_final.def \
		--before-gds $(SLOT)/8_final.gds --after-gds $(SLOT_ECO)/8_final.gds \
		--before-scan $(SLOT)/4_scan.log --after-scan $(SLOT_ECO)/5_scan.log \
		--before-drc $(SLOT)/8_final_drc.rpt --after-drc $(SLOT_ECO)/8_final_drc.rpt \
		--final-log $(SLOT_ECO)/8_final.log --equivalence $(SLOT_ECO)/eq/report.json > /dev/null

# ----------------------------------------------------------------------------
# Whole ECO
# ----------------------------------------------------------------------------
# From the release 1.2 databases, which a fresh clone builds first, to the
# proven ECO slot, its checks, the top's views and the hand-off.
.PHONY: eco

eco: $(SLOT_ECO)/1_synth_cones.txt $(SLOT_ECO)/8_final.gds $(SLOT_ECO)/8_final.png $(SLOT_ECO)/8_final_cells.png $(SLOT_ECO)/abstract/roc_slot.lef eq-slot-eco \
		checks-slot-eco $(TOP_ECO)/8_final.gds $(TOP_ECO)/8_final.png $(TOP_ECO)/abstract/caerleon_roc.lef $(TOP_ECO)/start.odb \
		$(SLOT_ECO)/eco_summary.txt handoff-eco
