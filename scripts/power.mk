# ----------------------------------------------------------------------------
# power.mk
# Workload power by group and register enable duty
# ----------------------------------------------------------------------------

.PHONY: power-groups power-groups-bad enable-duty gating-estimate

POWER_DIR ?= build/power

# Final databases and the sign-off's power tables, by default those of this
# build. Another run is read by setting both roots, and another variant by
# setting the databases and tables of each level.
POWER_LAYOUTS ?= build
POWER_SIGNOFF ?= build/signoff

POWER_TABLE = $(POWER_SIGNOFF)/$(1)/power/instances.tsv

POWER_SLOT_DB    ?= $(POWER_LAYOUTS)/roc_slot/8_final.odb
POWER_TOP_DB     ?= $(POWER_LAYOUTS)/caerleon_roc/8_final.odb
POWER_SLOT_TABLE ?= $(call POWER_TABLE,roc_slot)
POWER_TOP_TABLE  ?= $(call POWER_TABLE,caerleon_roc)

# The top counts each slot at the slot's own power.
POWER_BLOCK = --block roc_slot=$(POWER_SLOT_TABLE)

# $(call power_cells,LEVEL,DATABASE,DIR)
power_cells = mkdir -p $(3) && $(call layout_check,scripts/power_cells.tcl,$(3)/cells.log,POWER_LEVEL=$(1) \
	POWER_DB=$(2) POWER_CELLS=$(3)/cells.tsv POWER_REPORT=$(3)/cells.rpt)

# $(call power_table,LEVEL,TABLE,DIR,NAME[,OPTIONS])
power_table = $(PYTHON) scripts/power_groups.py --level $(1) --cells $(3)/cells.tsv --power $(2) \
	--report $(3)/$(4).rpt --figures $(3)/$(4).json $(5)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
power-groups: scripts/power_cells.tcl scripts/power_groups.py
	$(call power_cells,roc_slot,$(POWER_SLOT_DB),$(POWER_DIR)/roc_slot)
	$(call power_table,roc_slot,$(POWER_SLOT_TABLE),$(POWER_DIR)/roc_slot,groups)
	$(call power_cells,caerleon_roc,$(POWER_TOP_DB),$(POWER_DIR)/caerleon_roc)
	$(call power_table,caerleon_roc,$(POWER_TOP_TABLE),$(POWER_DIR)/caerleon_roc,groups,$(POWER_BLOCK))

# The slot's table cut after 20,000 rows, in the middle of the next row
POWER_BAD := build/power/bad

power-groups-bad: scripts/power_cells.tcl scripts/power_groups.py
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	$(call power_cells,roc_slot,$(POWER_LAYOUTS)/roc_slot/8_final.odb,$(POWER_BAD))
	head -n 20000 $(call POWER_TABLE,roc_slot) > $(POWER_BAD)/instances.tsv
	sed -n 20001p $(call POWER_TABLE,roc_slot) | cut -f 1-3 >> $(POWER_BAD)/instances.tsv
	! $(call power_table,roc_slot,$(POWER_BAD)/instances.tsv,$(POWER_BAD),groups) > $(POWER_BAD)/groups.log
	$(call caught,$(POWER_BAD)/groups.log,^FAIL  power  $(POWER_BAD)/instances.tsv:20001: 3 fields where 6 are wanted)

# ----------------------------------------------------------------------------
# Enable duty on the workload
# ----------------------------------------------------------------------------
# The RTL with the probe bound into it, run on the testbench's workload at
# the clk_core period of the sign-off's power run
ENABLE_DIR        = $(POWER_DIR)/enable
ENABLE_BENCH      = $(addprefix $(CHECK_BENCH)/,roc_ref_pkg.sv roc_sb_pkg.sv roc_tb_pkg.sv roc_drain_pkg.sv caerleon_roc_tb.sv)
ENABLE_FILES      = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MAP_MODELS) $(COEF_MODELS) \
	$(CHECK_RTL_LIB) $(CHECK_RTL_SLOT) $(CHECK_RTL_TOP) $(ENABLE_BENCH) scripts/enable_probe.sv
ENABLE_PLUSARGS  := +test=workload +period_ns=7.142
ENABLE_INSTANCES := u_slot0 u_slot1 u_slot2 u_slot3

enable-duty: scripts/enable_probe.sv scripts/enable_duty.py
	rm -rf $(ENABLE_DIR) && mkdir -p $(ENABLE_DIR)
	printf '%s\n' $(abspath $(ENABLE_FILES)) > $(ENABLE_DIR)/files.f
	$(call simulate,$(ENABLE_DIR)/files.f,caerleon_roc_tb,$(ENABLE_DIR)/sim.log,$(SIM_RTL_OPTIONS) $(ENABLE_PLUSARGS)); \
	$(PYTHON) scripts/enable_duty.py $(ENABLE_DIR)/sim.log --status $$? --clocks designs/caerleon_roc.json \
		--block-instances $(ENABLE_INSTANCES) --out $(ENABLE_DIR)/duty.tsv > $(ENABLE_DIR)/duty.rpt; \
	status=$$?; grep -h "^PASS\|^FAIL" $(ENABLE_DIR)/duty.rpt; exit $$status

# ----------------------------------------------------------------------------
# Gating estimate
# ----------------------------------------------------------------------------
# Register groups with their power and duty, and the power of each level if
# every group that holds were gated. The top takes the slot's gated figure.
gating-estimate: power-groups enable-duty
	$(call power_table,roc_slot,$(POWER_SLOT_TABLE),$(POWER_DIR)/roc_slot,estimate,\
		--duty $(ENABLE_DIR)/duty.tsv)
	$(call power_table,caerleon_roc,$(POWER_TOP_TABLE),$(POWER_DIR)/caerleon_roc,estimate,\
		$(POWER_BLOCK) --block-estimate roc_slot=$(POWER_DIR)/roc_slot/estimate.json --duty $(ENABLE_DIR)/duty.tsv)
