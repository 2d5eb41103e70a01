# ----------------------------------------------------------------------------
# checks.mk
# Own checks beside the sign-off command
# ----------------------------------------------------------------------------

# Each check prints PASS and FAIL lines and stops make on any failure. A
# target ending in -bad runs its check on a broken input and must fail.
# The timing checks read the routed databases that the flow has left and
# fail while these are missing.

.PHONY: checks check-scan check-scan-slot check-scan-top check-scan-bad \
	check-xreset check-xreset-bad check-tm2 check-tm2-bad \
	check-clock-tree check-clock-tree-slot check-clock-tree-top \
	check-reset-tree check-reset-tree-slot check-reset-tree-top check-flat-timing \
	check-em check-em-bad

checks: check-scan check-xreset check-tm2 check-clock-tree check-reset-tree check-flat-timing check-em

CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog
MAP_MODELS  := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
COEF_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The latest netlist of each level, routed or else placed. The top runs
# with the slots as their own netlists, so chains 0 to 23 are shifted
# through the top's wiring and the slots together.
SCAN_SLOT_NETLIST ?= $(firstword $(wildcard $(SLOT)/8_final.v) $(SLOT)/5_place.v)
SCAN_TOP_NETLIST  ?= $(firstword $(wildcard $(TOP)/8_final.v) $(TOP)/5_place.v)

SCAN_SLOT_BENCH = --top roc_slot --lengths $(SLOT)/4_scan.log --clock clk \
	--hold 1:rst_n,test_mode,scan_en --macro-models $(MAP_MODELS)

# Resets are held off at the pins, as the synchronizers' own flops need.
SCAN_TOP_BENCH = --top caerleon_roc --netlist $(SCAN_TOP_NETLIST) --extra $(SCAN_SLOT_NETLIST) \
	--lengths $(SLOT)/4_scan.log:0-23 $(TOP)/4_scan.log \
	--flops $(SCAN_SLOT_NETLIST):roc_slot:0-5 $(SCAN_TOP_NETLIST):caerleon_roc:24-29 \
	--clock test_clk --hold 1:rst_core_n,rst_adc_n,presetn,rst_sys_n,test_mode,scan_en \
	0:clk_core,clk_adc,pclk,clk_sys --macro-models $(MAP_MODELS) $(COEF_MODELS)

# $(call scan_check,LEVEL,WORK_DIR,REPORT,BENCH_OPTIONS)
define scan_check
	rm -rf $(2) $(3) && mkdir -p $(2) $(dir $(3))
	$(PYTHON) scripts/check_scan.py bench --out $(2) $(4) \
		--kit-verilog $(CELL_MODELS)/sg13g2_stdcell.v --kit-udp $(CELL_MODELS)/sg13g2_udp.v
	$(call simulate,$(2)/files.f,scan_tb,$(2)/sim.log,$(SIM_GATE_OPTIONS)); \
		$(PYTHON) scripts/check_scan.py judge --level $(1) --out $(2) --status $$? --report $(3)
endef

check-scan: check-scan-slot check-scan-top

check-scan-slot: scripts/check_scan.py
	$(call scan_check,roc_slot,$(SLOT)/checks/scan,$(SLOT)/reports/scan.rpt,\
		$(SCAN_SLOT_BENCH) --netlist $(SCAN_SLOT_NETLIST) --flops $(SCAN_SLOT_NETLIST):roc_slot:0-5)

check-scan-top: scripts/check_scan.py
	$(call scan_check,caerleon_roc,$(TOP)/checks/scan,$(TOP)/reports/scan.rpt,$(SCAN_TOP_BENCH))

# Flop 300 of chain 2 bypassed, so that chain comes out one shift early
SCAN_BAD := $(SLOT)/checks/scan_bad

check-scan-bad: scripts/check_scan.py scripts/cut_scan_link.py
	mkdir -p $(SCAN_BAD)
	$(PYTHON) scripts/cut_scan_link.py $(SCAN_SLOT_NETLIST) $(SCAN_BAD)/roc_slot.v --chain 2 --position 300
	$(call scan_check,roc_slot,$(SCAN_BAD)/run,$(SCAN_BAD)/scan.rpt,\
		$(SCAN_SLOT_BENCH) --netlist $(SCAN_BAD)/roc_slot.v --flops $(SCAN_BAD)/roc_slot.v:roc_slot:0-5)

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------
XRESET_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MAP_MODELS) $(COEF_MODELS)
XRESET_RTL    := $(RTL_LIB) $(RTL_SLOT) $(RTL_TOP)

# $(call xreset_check,WORK_DIR,REPORT,RTL_FILES)
define xreset_check
	rm -rf $(1) && mkdir -p $(1) $(dir $(2))
	printf '%s\n' $(abspath $(XRESET_MODELS) $(3) tests/xreset_tb.sv) > $(1)/files.f
	$(call simulate,$(1)/files.f,xreset_tb,$(1)/sim.log,$(SIM_RTL_OPTIONS)); status=$$?; \
		grep "^PASS\|^FAIL" $(1)/sim.log | tee $(2); \
		if [ $$status -ne 0 ] || grep -q "^FAIL" $(1)/sim.log || ! grep -q "^PASS  xreset  summary" $(1)/sim.log; then \
			echo "FAIL  xreset  simulation status $$status, log $(1)/sim.log" | tee -a $(2); exit 1; fi
endef

check-xreset: tests/xreset_tb.sv $(XRESET_RTL)
	$(call xreset_check,$(TOP)/checks/xreset,$(TOP)/reports/xreset.rpt,$(XRESET_RTL))

# slot_ctrl.sv with the reset of active removed
XRESET_BAD := $(TOP)/checks/xreset_bad

check-xreset-bad: tests/xreset_tb.sv tests/cases/xreset_no_active_reset.sed $(XRESET_RTL)
	mkdir -p $(XRESET_BAD)
	sed -f tests/cases/xreset_no_active_reset.sed rtl/slot/slot_ctrl.sv > $(XRESET_BAD)/slot_ctrl.sv
	! cmp -s rtl/slot/slot_ctrl.sv $(XRESET_BAD)/slot_ctrl.sv
	$(call xreset_check,$(XRESET_BAD)/run,$(XRESET_BAD)/xreset.rpt,\
		$(filter-out rtl/slot/slot_ctrl.sv,$(XRESET_RTL)) $(XRESET_BAD)/slot_ctrl.sv)

# ----------------------------------------------------------------------------
# TopMetal2 wide-line spacing
# ----------------------------------------------------------------------------
# The top's final DEF once routed, else its power grid
TM2_DEF ?= $(firstword $(wildcard $(TOP)/8_final.def) $(TOP)/3_pdn.def)

check-tm2: scripts/check_tm2.py
	$(PYTHON) scripts/check_tm2.py $(TM2_DEF) --report $(TOP)/reports/tm2.rpt

check-tm2-bad: scripts/check_tm2.py tests/cases/tm2_spacing_bad.def
	$(PYTHON) scripts/check_tm2.py tests/cases/tm2_spacing_bad.def

# ----------------------------------------------------------------------------
# Clock trees, reset trees and flat timing
# ----------------------------------------------------------------------------
TIMING_STAGE ?= 8_final
TIMING_TCL   := scripts/check_common.tcl flow/lib/kit.tcl

# $(call timing_check,SCRIPT,LEVEL_DIR,LEVEL,NAME)
timing_check = rm -f $(2)/reports/$(4).rpt && mkdir -p $(2)/checks $(2)/reports && \
	$(call layout_check,$(1),$(2)/checks/$(4).log,CHECK_LEVEL=$(3) CHECK_DB=$(2)/$(TIMING_STAGE).odb \
		CHECK_SPEF=$(2)/$(TIMING_STAGE) CHECK_REPORT=$(2)/reports/$(4).rpt)

check-clock-tree: check-clock-tree-slot check-clock-tree-top

check-clock-tree-slot: scripts/check_clock_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_clock_tree.tcl,$(SLOT),roc_slot,clock_tree)

check-clock-tree-top: scripts/check_clock_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_clock_tree.tcl,$(TOP),caerleon_roc,clock_tree)

check-reset-tree: check-reset-tree-slot check-reset-tree-top

check-reset-tree-slot: scripts/check_reset_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_reset_tree.tcl,$(SLOT),roc_slot,reset_tree)

check-reset-tree-top: scripts/check_reset_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_reset_tree.tcl,$(TOP),caerleon_roc,reset_tree)

check-flat-timing: scripts/check_flat_timing.tcl $(TIMING_TCL)
	rm -f $(TOP)/reports/flat_timing.rpt && mkdir -p $(TOP)/checks $(TOP)/reports
	$(call layout_check,scripts/check_flat_timing.tcl,$(TOP)/checks/flat_timing.log,\
		CHECK_TOP_NETLIST=$(TOP)/$(TIMING_STAGE).v CHECK_SLOT_NETLIST=$(SLOT)/$(TIMING_STAGE).v \
		CHECK_TOP_SPEF=$(TOP)/$(TIMING_STAGE) CHECK_SLOT_SPEF=$(SLOT)/$(TIMING_STAGE) \
		CHECK_REPORT=$(TOP)/reports/flat_timing.rpt)

# ----------------------------------------------------------------------------
# Electromigration
# ----------------------------------------------------------------------------
# The sign-off's static IR run leaves the current of every supply segment.
# Each wire is held at its layer's minimum width and each via at one cut,
# so a pass is an upper bound on the current density.
EM_LEF      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_CURRENTS := $(foreach level,roc_slot caerleon_roc,$(foreach net,VDD VSS,build/signoff/$(level)/ir/$(net).current.csv))

check-em: scripts/check_em.py
	$(PYTHON) scripts/check_em.py --lef $(EM_LEF) $(EM_CURRENTS)

check-em-bad: scripts/check_em.py tests/cases/em_current_bad.csv
	$(PYTHON) scripts/check_em.py --lef $(EM_LEF) tests/cases/em_current_bad.csv
