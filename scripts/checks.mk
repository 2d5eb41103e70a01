# ----------------------------------------------------------------------------
# checks.mk
# Own checks beside the sign-off command
# ----------------------------------------------------------------------------

# Each check prints PASS and FAIL lines and stops make on any failure. A
# target ending in -bad derives a broken input from a good one, runs the
# check on it and succeeds only when the check fails and prints the FAIL
# line of the planted fault, so a check that crashes is not taken for one
# that caught the fault. The timing checks read the routed databases that
# the flow has left and fail while these are missing.

.PHONY: checks checks-bad check-scan check-scan-slot check-scan-top check-scan-bad \
	check-scan-gate-bad check-xreset check-xreset-bad check-coef-reset check-coef-reset-bad check-tm2 check-tm2-bad \
	check-clock-tree check-clock-tree-slot check-clock-tree-top check-clock-tree-bad check-clock-share-bad \
	check-clock-edge-bad check-reset-tree check-reset-tree-slot check-reset-tree-top \
	check-reset-tree-bad check-spare-flop-bad check-flat-timing check-flat-timing-bad check-em check-em-bad \
	check-slot-bench check-discard-sweep check-direct-close check-direct-close-bad

checks: check-scan check-xreset check-coef-reset check-tm2 check-clock-tree check-reset-tree check-flat-timing check-em \
	check-direct-close check-slot-bench check-discard-sweep

checks-bad: check-floorplan-bad check-spares-bad check-spare-pins-bad check-scan-bad check-scan-gate-bad \
	check-xreset-bad check-coef-reset-bad check-tm2-bad check-clock-tree-bad check-clock-share-bad check-clock-edge-bad \
	check-reset-tree-bad check-spare-flop-bad check-flat-timing-bad check-em-bad eq-slot-bad \
	check-direct-close-bad compare-timing-bad

# $(call caught,LOG,PATTERN); the planted fault's FAIL line, shown
caught = grep -e '$(2)' $(1) || { echo "FAIL  the log $(1) has no line $(2)"; exit 1; }

CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog
MAP_MODELS  := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
COEF_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ----------------------------------------------------------------------------
# Level inputs
# ----------------------------------------------------------------------------
# The checks read each level's layout from SLOT_LAYOUT and TOP_LAYOUT and
# write their work folders and reports under SLOT_CHECKS and TOP_CHECKS.
# The defaults are the build's own folders; a run on other layouts names
# them on make's command line. The planted faults (targets ending in -bad)
# keep to the build's folders.
SLOT_LAYOUT ?= $(SLOT)
TOP_LAYOUT  ?= $(TOP)
SLOT_CHECKS ?= $(SLOT_LAYOUT)
TOP_CHECKS  ?= $(TOP_LAYOUT)

# Setup that the timing checks source for a level's views and constraints
SLOT_SETUP ?= flow/roc_slot/setup.tcl
TOP_SETUP  ?= flow/caerleon_roc/setup.tcl

# Stitch logs that give the chain lengths
SLOT_STITCH ?= $(SLOT)/4_scan.log
TOP_STITCH  ?= $(TOP)/4_scan.log

# Folder of the RTL and testbench sources, with its slash: empty for the
# committed sources
SOURCE_ROOT ?=
CHECK_RTL_LIB  = $(addprefix $(SOURCE_ROOT),$(RTL_LIB))
CHECK_RTL_SLOT = $(addprefix $(SOURCE_ROOT),$(RTL_SLOT))
CHECK_RTL_TOP  = $(addprefix $(SOURCE_ROOT),$(RTL_TOP))
CHECK_BENCH    = $(SOURCE_ROOT)tb

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The latest netlist of each level, routed or else placed. The top runs
# with the slots as their own netlists, so chains 0 to 23 are shifted
# through the top's wiring and the slots together.
SCAN_SLOT_NETLIST ?= $(firstword $(wildcard $(SLOT_LAYOUT)/8_final.v) $(SLOT_LAYOUT)/5_place.v)
SCAN_TOP_NETLIST  ?= $(firstword $(wildcard $(TOP_LAYOUT)/8_final.v) $(TOP_LAYOUT)/5_place.v)

SCAN_SLOT_BENCH = --top roc_slot --lengths $(SLOT_STITCH) --clock clk \
	--hold 1:rst_n,test_mode,scan_en --macro-models $(MAP_MODELS)

# The top shifts twice: with the reset pins high, and with them low, so that
# test_mode alone must hold every reset off, the synchronizers' own flops
# included (Ports and Registers, section 6).
SCAN_TOP_COMMON = --top caerleon_roc --netlist $(SCAN_TOP_NETLIST) --extra $(SCAN_SLOT_NETLIST) \
	--lengths $(SLOT_STITCH):0-23 $(TOP_STITCH) \
	--flops $(SCAN_SLOT_NETLIST):roc_slot:0-5 $(SCAN_TOP_NETLIST):caerleon_roc:24-29 \
	--clock test_clk --macro-models $(MAP_MODELS) $(COEF_MODELS)
SCAN_TOP_BENCH = $(SCAN_TOP_COMMON) --hold 1:rst_core_n,rst_adc_n,presetn,rst_sys_n,test_mode,scan_en \
	0:clk_core,clk_adc,pclk,clk_sys
SCAN_TOP_LOW_BENCH = $(SCAN_TOP_COMMON) --hold 1:test_mode,scan_en \
	0:rst_core_n,rst_adc_n,presetn,rst_sys_n,clk_core,clk_adc,pclk,clk_sys

# $(call scan_bench,WORK_DIR,REPORT,BENCH_OPTIONS)
scan_bench = rm -rf $(1) $(2) && mkdir -p $(1) $(dir $(2)) && \
	$(PYTHON) scripts/check_scan.py bench --out $(1) $(3) \
		--kit-verilog $(CELL_MODELS)/sg13g2_stdcell.v --kit-udp $(CELL_MODELS)/sg13g2_udp.v

# $(call scan_run,LEVEL,WORK_DIR,REPORT); ends with the judge's status
scan_run = $(call simulate,$(2)/files.f,scan_tb,$(2)/sim.log,$(SIM_GATE_OPTIONS)); \
	$(PYTHON) scripts/check_scan.py judge --level $(1) --out $(2) --status $$? --report $(3)

# $(call scan_check,LEVEL,WORK_DIR,REPORT,BENCH_OPTIONS)
define scan_check
	$(call scan_bench,$(2),$(3),$(4))
	$(call scan_run,$(1),$(2),$(3))
endef

check-scan: check-scan-slot check-scan-top

check-scan-slot: scripts/check_scan.py
	$(call scan_check,roc_slot,$(SLOT_CHECKS)/checks/scan,$(SLOT_CHECKS)/reports/scan.rpt,\
		$(SCAN_SLOT_BENCH) --netlist $(SCAN_SLOT_NETLIST) --flops $(SCAN_SLOT_NETLIST):roc_slot:0-5)

check-scan-top: scripts/check_scan.py
	$(call scan_check,caerleon_roc,$(TOP_CHECKS)/checks/scan,$(TOP_CHECKS)/reports/scan.rpt,$(SCAN_TOP_BENCH))
	$(call scan_check,caerleon_roc,$(TOP_CHECKS)/checks/scan_resets_low,\
		$(TOP_CHECKS)/reports/scan_resets_low.rpt,$(SCAN_TOP_LOW_BENCH))

# Flop 300 of chain 2 bypassed, so that chain comes out one shift early
SCAN_BAD := $(SLOT)/checks/scan_bad

check-scan-bad: scripts/check_scan.py scripts/cut_scan_link.py
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	$(PYTHON) scripts/cut_scan_link.py $(SCAN_SLOT_NETLIST) $(SCAN_BAD)/roc_slot.v --chain 2 --position 300
	$(call scan_bench,$(SCAN_BAD)/run,$(SCAN_BAD)/scan.rpt,\
		$(SCAN_SLOT_BENCH) --netlist $(SCAN_BAD)/roc_slot.v --flops $(SCAN_BAD)/roc_slot.v:roc_slot:0-5)
	! ( $(call scan_run,roc_slot,$(SCAN_BAD)/run,$(SCAN_BAD)/scan.rpt) )
	$(call caught,$(SCAN_BAD)/scan.rpt,^FAIL  scan  chain  2: expected [0-9]* shifts$(comma) pattern out after)

# Test enable of slot 3's root clock gate tied low. In shift the gate then
# follows its functional enable, a scan flop of the top that holds unknown
# and then shifted data, so chains 18 to 23 must fail and no other chain.
SCAN_GATE_BAD     := $(TOP)/checks/scan_gate_bad
SCAN_GATE_NETLIST := $(SCAN_GATE_BAD)/caerleon_roc.v

check-scan-gate-bad: scripts/check_scan.py tests/cases/tie_instance_pin.py
	rm -rf $(SCAN_GATE_BAD) && mkdir -p $(SCAN_GATE_BAD)
	$(PYTHON) tests/cases/tie_instance_pin.py $(SCAN_TOP_NETLIST) $(SCAN_GATE_NETLIST) \
		--instance 'u_clk_rst.g_slot[3].u_root_gate.u_icg' --pin SCE --value 0
	$(call scan_bench,$(SCAN_GATE_BAD)/run,$(SCAN_GATE_BAD)/scan.rpt,\
		$(subst $(SCAN_TOP_NETLIST),$(SCAN_GATE_NETLIST),$(SCAN_TOP_BENCH)))
	! ( $(call scan_run,caerleon_roc,$(SCAN_GATE_BAD)/run,$(SCAN_GATE_BAD)/scan.rpt) )
	$(foreach chain,18 19 20 21 22 23,$(call caught,$(SCAN_GATE_BAD)/scan.rpt,^FAIL  scan  chain $(chain): expected);)
	$(call caught,$(SCAN_GATE_BAD)/scan.rpt,^FAIL  scan  caerleon_roc: 24 of 30 chains shift)

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------
XRESET_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MAP_MODELS) $(COEF_MODELS)
XRESET_RTL     = $(CHECK_RTL_LIB) $(CHECK_RTL_SLOT) $(CHECK_RTL_TOP)

# $(call xreset_files,WORK_DIR,REPORT,RTL_FILES)
xreset_files = rm -rf $(1) && mkdir -p $(1) $(dir $(2)) && \
	printf '%s\n' $(abspath $(XRESET_MODELS) $(3) tests/xreset_tb.sv) > $(1)/files.f

# $(call xreset_run,WORK_DIR,REPORT)
xreset_run = $(call simulate,$(1)/files.f,xreset_tb,$(1)/sim.log,$(SIM_RTL_OPTIONS)); status=$$?; \
	grep "^PASS\|^FAIL" $(1)/sim.log | tee $(2); \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(1)/sim.log || ! grep -q "^PASS  xreset  summary" $(1)/sim.log; then \
		echo "FAIL  xreset  simulation status $$status, log $(1)/sim.log" | tee -a $(2); exit 1; fi

# $(call xreset_check,WORK_DIR,REPORT,RTL_FILES)
define xreset_check
	$(call xreset_files,$(1),$(2),$(3))
	$(call xreset_run,$(1),$(2))
endef

check-xreset: tests/xreset_tb.sv $(XRESET_RTL)
	$(call xreset_check,$(TOP_CHECKS)/checks/xreset,$(TOP_CHECKS)/reports/xreset.rpt,$(XRESET_RTL))

# slot_ctrl.sv with the reset of active removed
XRESET_BAD := $(TOP)/checks/xreset_bad

check-xreset-bad: tests/xreset_tb.sv tests/cases/xreset_no_active_reset.sed $(RTL_LIB) $(RTL_SLOT) $(RTL_TOP)
	mkdir -p $(XRESET_BAD)
	sed -f tests/cases/xreset_no_active_reset.sed rtl/slot/slot_ctrl.sv > $(XRESET_BAD)/slot_ctrl.sv
	! cmp -s rtl/slot/slot_ctrl.sv $(XRESET_BAD)/slot_ctrl.sv
	$(call xreset_files,$(XRESET_BAD)/run,$(XRESET_BAD)/xreset.rpt,\
		$(filter-out rtl/slot/slot_ctrl.sv,$(RTL_LIB) $(RTL_SLOT) $(RTL_TOP)) $(XRESET_BAD)/slot_ctrl.sv)
	! ( $(call xreset_run,$(XRESET_BAD)/run,$(XRESET_BAD)/xreset.rpt) )
	$(call caught,$(XRESET_BAD)/xreset.rpt,^FAIL  xreset  after reset: u_slot0 outputs unknown)

# ----------------------------------------------------------------------------
# Coefficient SRAMs through a core reset
# ----------------------------------------------------------------------------
# rst_core_n falls between clk_core edges during coefficient writes and
# epoch fetches. Every input of both coefficient SRAMs must change only at a
# rising edge of its clock, and every stored word must survive, the word of
# a cut write holding its old or its new value.
COEF_RESET_RTL = $(CHECK_RTL_LIB) $(CHECK_RTL_SLOT) $(CHECK_RTL_TOP)

# $(call coef_reset_files,WORK_DIR,REPORT,RTL_FILES)
coef_reset_files = rm -rf $(1) && mkdir -p $(1) $(dir $(2)) && \
	printf '%s\n' $(abspath $(XRESET_MODELS) $(3) tests/coef_reset_tb.sv) > $(1)/files.f

# $(call coef_reset_run,WORK_DIR,REPORT)
coef_reset_run = $(call simulate,$(1)/files.f,coef_reset_tb,$(1)/sim.log,$(SIM_RTL_OPTIONS)); status=$$?; \
	grep "^PASS\|^FAIL" $(1)/sim.log | tee $(2); \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(1)/sim.log || ! grep -q "^PASS  coef-reset  summary" $(1)/sim.log; then \
		echo "FAIL  coef-reset  simulation status $$status, log $(1)/sim.log" | tee -a $(2); exit 1; fi

check-coef-reset: tests/coef_reset_tb.sv $(COEF_RESET_RTL)
	$(call coef_reset_files,$(TOP_CHECKS)/checks/coef_reset,$(TOP_CHECKS)/reports/coef_reset.rpt,$(COEF_RESET_RTL))
	$(call coef_reset_run,$(TOP_CHECKS)/checks/coef_reset,$(TOP_CHECKS)/reports/coef_reset.rpt)

# The coefficient port registers, write address and data cleared by the
# core reset between edges again
COEF_RESET_BAD     := $(TOP)/checks/coef_reset_bad
COEF_RESET_EDITED  := rtl/top/roc_coef_store.sv rtl/top/roc_regs.sv

check-coef-reset-bad: tests/coef_reset_tb.sv tests/cases/coef_reset_async_clear.sed $(RTL_LIB) $(RTL_SLOT) $(RTL_TOP)
	rm -rf $(COEF_RESET_BAD) && mkdir -p $(COEF_RESET_BAD)
	cp -r rtl $(COEF_RESET_BAD)/
	for file in $(COEF_RESET_EDITED); do \
		sed -f tests/cases/coef_reset_async_clear.sed $$file > $(COEF_RESET_BAD)/$$file && \
		! cmp -s $$file $(COEF_RESET_BAD)/$$file || exit 1; \
	done
	$(call coef_reset_files,$(COEF_RESET_BAD)/run,$(COEF_RESET_BAD)/coef_reset.rpt,\
		$(addprefix $(COEF_RESET_BAD)/,$(RTL_LIB) $(RTL_SLOT) $(RTL_TOP)))
	! ( $(call coef_reset_run,$(COEF_RESET_BAD)/run,$(COEF_RESET_BAD)/coef_reset.rpt) )
	$(call caught,$(COEF_RESET_BAD)/coef_reset.rpt,^FAIL  coef-reset  rst_core_n .* pin changes between clock edges)

# ----------------------------------------------------------------------------
# Slot bench at the partition's own ports
# ----------------------------------------------------------------------------
# The sign-off runs this bench only inside its coverage and mutant checks,
# so it is run here on its own as well. CORE_PERIOD sets its clk_core period.
CORE_PERIOD      ?= 7.142
SLOT_BENCH_DIR    = $(SLOT_CHECKS)/checks/slot_bench
SLOT_BENCH_FILES  = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MAP_MODELS) \
	$(CHECK_RTL_LIB) $(CHECK_RTL_SLOT) $(addprefix $(CHECK_BENCH)/,roc_ref_pkg.sv roc_tb_pkg.sv roc_slot_tb.sv)

# $(call slot_bench_run,SEED); shows the bench's first verdict lines and
# fails unless the run ends with BENCH PASS and has no BENCH FAIL
slot_bench_run = $(call simulate,$(SLOT_BENCH_DIR)/files.f,roc_slot_tb,$(SLOT_BENCH_DIR)/seed$(1).log,\
	$(SIM_RTL_OPTIONS) +seed=$(1) +period_ns=$(CORE_PERIOD)); status=$$?; \
	grep "BENCH" $(SLOT_BENCH_DIR)/seed$(1).log | head -n 6; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(SLOT_BENCH_DIR)/seed$(1).log || \
		! grep -q "^BENCH PASS" $(SLOT_BENCH_DIR)/seed$(1).log; then \
		echo "FAIL  slot-bench  seed $(1), status $$status, log $(SLOT_BENCH_DIR)/seed$(1).log"; exit 1; fi; \
	echo "PASS  slot-bench  seed $(1)"

check-slot-bench: $(SLOT_BENCH_FILES)
	rm -rf $(SLOT_BENCH_DIR) && mkdir -p $(SLOT_BENCH_DIR)
	printf '%s\n' $(abspath $(SLOT_BENCH_FILES)) > $(SLOT_BENCH_DIR)/files.f
	$(call slot_bench_run,1)
	$(call slot_bench_run,2)

# The sign-off's slot bench sweeps a stop over every tenth cycle around a
# discarded interval that clamps, to stay within its time. This run of the
# same bench sweeps every cycle (specification 5.5: a discarded interval's
# saturation flags are dropped with it).
DISCARD_SWEEP_DIR = $(SLOT_CHECKS)/checks/discard_sweep

check-discard-sweep: $(SLOT_BENCH_FILES)
	rm -rf $(DISCARD_SWEEP_DIR) && mkdir -p $(DISCARD_SWEEP_DIR)
	printf '%s\n' $(abspath $(SLOT_BENCH_FILES)) > $(DISCARD_SWEEP_DIR)/files.f
	$(call simulate,$(DISCARD_SWEEP_DIR)/files.f,roc_slot_tb,$(DISCARD_SWEEP_DIR)/sim.log,\
		$(SIM_RTL_OPTIONS) +seed=2 +discard_step=1 +watchdog_ms=150 +period_ns=$(CORE_PERIOD)); status=$$?; \
	grep "BENCH" $(DISCARD_SWEEP_DIR)/sim.log | head -n 6; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(DISCARD_SWEEP_DIR)/sim.log || \
		! grep -q "^BENCH PASS" $(DISCARD_SWEEP_DIR)/sim.log; then \
		echo "FAIL  discard-sweep  status $$status, log $(DISCARD_SWEEP_DIR)/sim.log"; exit 1; fi; \
	echo "PASS  discard-sweep  every cycle, seed 2"

# ----------------------------------------------------------------------------
# Direct-lag step against an interval close
# ----------------------------------------------------------------------------
# A held copy of the direct lags loads only in the close cycle. The proof
# shows that no close, at the end of a pass or after a stop, comes in the
# cycle after a direct-lag step, so the copy never misses a last step.
DIRECT_CLOSE_TASK := tests/formal/direct_close.sby tests/formal/direct_close_check.sv
DIRECT_CLOSE_RTL   = $(addprefix $(SOURCE_ROOT)rtl/slot/,slot_ctrl.sv slot_map.sv)
DIRECT_CLOSE       = $(SLOT_CHECKS)/checks/direct_close

# $(call direct_close_run,WORK_DIR,REPORT); the task and its RTL are in WORK_DIR
direct_close_run = (cd $(1) && timeout $(CHECK_TIMEOUT) sby -f -d proof direct_close.sby > sby.log 2>&1); \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(1)/sby.log; then \
		echo "PASS  direct-close  no close in the cycle after a direct-lag step" | tee $(2); \
	else \
		echo "FAIL  direct-close  status $$status, log $(1)/sby.log: $$(grep -m 1 -e 'Assert failed' -e 'ERROR' $(1)/sby.log)" | tee $(2); \
		exit 1; \
	fi

check-direct-close: $(DIRECT_CLOSE_TASK) $(DIRECT_CLOSE_RTL)
	rm -rf $(DIRECT_CLOSE) && mkdir -p $(DIRECT_CLOSE) $(SLOT_CHECKS)/reports
	cp $(DIRECT_CLOSE_TASK) $(DIRECT_CLOSE_RTL) $(DIRECT_CLOSE)/
	$(call direct_close_run,$(DIRECT_CLOSE),$(SLOT_CHECKS)/reports/direct_close.rpt)

# slot_ctrl.sv whose stop close no longer waits for the map pass
DIRECT_CLOSE_BAD := $(SLOT)/checks/direct_close_bad

check-direct-close-bad: $(DIRECT_CLOSE_TASK) rtl/slot/slot_ctrl.sv rtl/slot/slot_map.sv tests/cases/stop_close_ignores_map.sed
	rm -rf $(DIRECT_CLOSE_BAD) && mkdir -p $(DIRECT_CLOSE_BAD)
	cp $(DIRECT_CLOSE_TASK) rtl/slot/slot_map.sv $(DIRECT_CLOSE_BAD)/
	sed -f tests/cases/stop_close_ignores_map.sed rtl/slot/slot_ctrl.sv > $(DIRECT_CLOSE_BAD)/slot_ctrl.sv
	! cmp -s rtl/slot/slot_ctrl.sv $(DIRECT_CLOSE_BAD)/slot_ctrl.sv
	! ( $(call direct_close_run,$(DIRECT_CLOSE_BAD),$(DIRECT_CLOSE_BAD)/direct_close.rpt) )
	$(call caught,$(DIRECT_CLOSE_BAD)/direct_close.rpt,^FAIL  direct-close  .*Assert failed in direct_close_check)

# ----------------------------------------------------------------------------
# TopMetal2 wide-line spacing
# ----------------------------------------------------------------------------
# The top's final DEF once routed, else its power grid
TM2_DEF ?= $(firstword $(wildcard $(TOP_LAYOUT)/8_final.def) $(TOP_LAYOUT)/3_pdn.def)

check-tm2: scripts/check_tm2.py
	$(PYTHON) scripts/check_tm2.py $(TM2_DEF) --report $(TOP_CHECKS)/reports/tm2.rpt

# A 10 um strap 4 um from its neighbour over 100 um, and a second such pair
TM2_BAD := $(TOP)/checks/tm2_bad

check-tm2-bad: scripts/check_tm2.py tests/cases/tm2_spacing_bad.def
	rm -rf $(TM2_BAD) && mkdir -p $(TM2_BAD)
	! $(PYTHON) scripts/check_tm2.py tests/cases/tm2_spacing_bad.def --report $(TM2_BAD)/tm2.rpt
	$(call caught,$(TM2_BAD)/tm2.rpt,^FAIL  tm2  TM2.bR: 2 spacings under 5 um)
	$(call caught,$(TM2_BAD)/tm2.rpt,VDD (0.00 15.00 150.00 25.00) and VSS (20.00 29.00 120.00 35.00): 4.00 um apart over 100.0 um)

# ----------------------------------------------------------------------------
# Clock trees, reset trees and flat timing
# ----------------------------------------------------------------------------
TIMING_STAGE ?= 8_final
TIMING_TCL   := scripts/check_common.tcl flow/lib/kit.tcl

# $(call timing_check,SCRIPT,LAYOUT_DIR,LEVEL,NAME,CHECKS_DIR,SETUP)
timing_check = rm -f $(5)/reports/$(4).rpt && mkdir -p $(5)/checks $(5)/reports && \
	$(call layout_check,$(1),$(5)/checks/$(4).log,CHECK_LEVEL=$(3) CHECK_DB=$(2)/$(TIMING_STAGE).odb \
		CHECK_SPEF=$(2)/$(TIMING_STAGE) CHECK_REPORT=$(5)/reports/$(4).rpt CHECK_SETUP=$(6))

check-clock-tree: check-clock-tree-slot check-clock-tree-top

check-clock-tree-slot: scripts/check_clock_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_clock_tree.tcl,$(SLOT_LAYOUT),roc_slot,clock_tree,$(SLOT_CHECKS),$(SLOT_SETUP))

check-clock-tree-top: scripts/check_clock_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_clock_tree.tcl,$(TOP_LAYOUT),caerleon_roc,clock_tree,$(TOP_CHECKS),$(TOP_SETUP))

check-reset-tree: check-reset-tree-slot check-reset-tree-top

check-reset-tree-slot: scripts/check_reset_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_reset_tree.tcl,$(SLOT_LAYOUT),roc_slot,reset_tree,$(SLOT_CHECKS),$(SLOT_SETUP))

check-reset-tree-top: scripts/check_reset_tree.tcl $(TIMING_TCL)
	$(call timing_check,scripts/check_reset_tree.tcl,$(TOP_LAYOUT),caerleon_roc,reset_tree,$(TOP_CHECKS),$(TOP_SETUP))

# $(call planted_check,SCRIPT,DIR,LEVEL,DATABASE); the check on a planted
# database with the level's own parasitics, which must fail
planted_check = ! ( $(call layout_check,$(1),$(2)/check.log,CHECK_LEVEL=$(3) CHECK_DB=$(4) \
	CHECK_SPEF=$(SLOT)/$(TIMING_STAGE) CHECK_REPORT=$(2)/check.rpt) )

# A delay cell on the leaf clock net of the slot's first flop, and an
# inverter there, which turns the edge that clocks the leaf's flops
CLOCK_BAD      := $(SLOT)/checks/clock_tree_bad
CLOCK_EDGE_BAD := $(SLOT)/checks/clock_edge_bad

check-clock-tree-bad: scripts/check_clock_tree.tcl tests/cases/clock_leaf_cell.tcl $(TIMING_TCL)
	rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	$(call layout,tests/cases/clock_leaf_cell.tcl,$(CLOCK_BAD)/plant.log,BAD_CELL=sg13g2_dlygate4sd3_1 \
		BAD_IN=$(SLOT)/$(TIMING_STAGE).odb BAD_OUT=$(CLOCK_BAD)/planted.odb)
	$(call planted_check,scripts/check_clock_tree.tcl,$(CLOCK_BAD),roc_slot,$(CLOCK_BAD)/planted.odb)
	$(call caught,$(CLOCK_BAD)/check.log,^FAIL  clock  clk_core  slow  *skew )

check-clock-edge-bad: scripts/check_clock_tree.tcl tests/cases/clock_leaf_cell.tcl $(TIMING_TCL)
	rm -rf $(CLOCK_EDGE_BAD) && mkdir -p $(CLOCK_EDGE_BAD)
	$(call layout,tests/cases/clock_leaf_cell.tcl,$(CLOCK_EDGE_BAD)/plant.log,BAD_CELL=sg13g2_inv_1 \
		BAD_IN=$(SLOT)/$(TIMING_STAGE).odb BAD_OUT=$(CLOCK_EDGE_BAD)/planted.odb)
	$(call planted_check,scripts/check_clock_tree.tcl,$(CLOCK_EDGE_BAD),roc_slot,$(CLOCK_EDGE_BAD)/planted.odb)
	$(call caught,$(CLOCK_EDGE_BAD)/check.log,^FAIL  clock  clk_core slow: [0-9]* clock pins without a rising clk_core edge)

# A delay cell on the leaf clock net of the top's first coefficient store
# flop, which puts that leaf outside the top's 0.2 ns share of the clk_core
# skew and test_clk outside 0.35 ns over every sink
CLOCK_SHARE_BAD := $(TOP)/checks/clock_share_bad

check-clock-share-bad: scripts/check_clock_tree.tcl tests/cases/clock_leaf_cell.tcl $(TIMING_TCL)
	rm -rf $(CLOCK_SHARE_BAD) && mkdir -p $(CLOCK_SHARE_BAD)
	$(call layout,tests/cases/clock_leaf_cell.tcl,$(CLOCK_SHARE_BAD)/plant.log,BAD_CELL=sg13g2_dlygate4sd3_1 \
		BAD_FLOPS=u_coef_store.* BAD_IN=$(TOP)/$(TIMING_STAGE).odb BAD_OUT=$(CLOCK_SHARE_BAD)/planted.odb)
	! ( $(call layout_check,scripts/check_clock_tree.tcl,$(CLOCK_SHARE_BAD)/check.log,CHECK_LEVEL=caerleon_roc \
		CHECK_DB=$(CLOCK_SHARE_BAD)/planted.odb CHECK_SPEF=$(TOP)/$(TIMING_STAGE) \
		CHECK_REPORT=$(CLOCK_SHARE_BAD)/check.rpt CHECK_SETUP=$(TOP_SETUP)) )
	$(call caught,$(CLOCK_SHARE_BAD)/check.log,^FAIL  clock  clk_core  slow  *flop_skew )
	$(call caught,$(CLOCK_SHARE_BAD)/check.log,^FAIL  clock  test_clk  shift_slow  *sink_skew )

# The reset pin of the first flop that the slot's release reaches, tied high
RESET_BAD := $(SLOT)/checks/reset_tree_bad

check-reset-tree-bad: scripts/check_reset_tree.tcl tests/cases/tie_reset_pin.tcl $(TIMING_TCL)
	rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	$(call layout,tests/cases/tie_reset_pin.tcl,$(RESET_BAD)/plant.log,\
		BAD_IN=$(SLOT)/$(TIMING_STAGE).odb BAD_OUT=$(RESET_BAD)/planted.odb)
	$(call planted_check,scripts/check_reset_tree.tcl,$(RESET_BAD),roc_slot,$(RESET_BAD)/planted.odb)
	$(call caught,$(RESET_BAD)/check.log,^FAIL  reset  slot  [0-9]* of [0-9]* flops reached from u_reset_sync)
	grep -xF "unreached $$(sed -n 's/^tied //p' $(RESET_BAD)/plant.log)" $(RESET_BAD)/check.log

# Spare flop 0 of group 0 with its reset on the slot's synchronizer output
# and its scan input on scan_in[0], in place of its ties. The reset-tree
# check and the scan bench must each refuse it.
SPARE_FLOP_BAD := $(SLOT)/checks/spare_flop_bad

check-spare-flop-bad: scripts/check_reset_tree.tcl scripts/check_scan.py tests/cases/untie_spare_flop.tcl $(TIMING_TCL)
	rm -rf $(SPARE_FLOP_BAD) && mkdir -p $(SPARE_FLOP_BAD)
	$(call layout,tests/cases/untie_spare_flop.tcl,$(SPARE_FLOP_BAD)/plant.log,BAD_IN=$(SLOT)/$(TIMING_STAGE).odb \
		BAD_OUT=$(SPARE_FLOP_BAD)/planted.odb BAD_VERILOG=$(SPARE_FLOP_BAD)/roc_slot.v)
	$(call planted_check,scripts/check_reset_tree.tcl,$(SPARE_FLOP_BAD),roc_slot,$(SPARE_FLOP_BAD)/planted.odb)
	$(call caught,$(SPARE_FLOP_BAD)/check.log,^FAIL  reset  spare 32 flops held in reset by a low tie$(comma) 1 not (spare_g00_flop_0))
	! ( $(call scan_bench,$(SPARE_FLOP_BAD)/scan,$(SPARE_FLOP_BAD)/scan.rpt,$(SCAN_SLOT_BENCH) \
		--netlist $(SPARE_FLOP_BAD)/roc_slot.v --flops $(SPARE_FLOP_BAD)/roc_slot.v:roc_slot:0-5) > $(SPARE_FLOP_BAD)/scan.log )
	$(call caught,$(SPARE_FLOP_BAD)/scan.log,^FAIL  scan  roc_slot: 1 spare flop pins off their ties or driving a net$(comma) first spare_g00_flop_0/SCD)

check-flat-timing: scripts/check_flat_timing.tcl $(TIMING_TCL)
	rm -f $(TOP_CHECKS)/reports/flat_timing.rpt && mkdir -p $(TOP_CHECKS)/checks $(TOP_CHECKS)/reports
	$(call layout_check,scripts/check_flat_timing.tcl,$(TOP_CHECKS)/checks/flat_timing.log,\
		CHECK_TOP_NETLIST=$(TOP_LAYOUT)/$(TIMING_STAGE).v CHECK_SLOT_NETLIST=$(SLOT_LAYOUT)/$(TIMING_STAGE).v \
		CHECK_TOP_SPEF=$(TOP_LAYOUT)/$(TIMING_STAGE) CHECK_SLOT_SPEF=$(SLOT_LAYOUT)/$(TIMING_STAGE) \
		CHECK_REPORT=$(TOP_CHECKS)/reports/flat_timing.rpt)

# The slot's parasitics with ten times their capacitance
FLAT_BAD := $(TOP)/checks/flat_timing_bad

check-flat-timing-bad: scripts/check_flat_timing.tcl tests/cases/scale_spef_cap.py $(TIMING_TCL)
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	for corner in slow fast; do \
		$(PYTHON) tests/cases/scale_spef_cap.py $(SLOT)/$(TIMING_STAGE)_$$corner.spef \
			$(FLAT_BAD)/roc_slot_$$corner.spef --factor 10 || exit 1; \
	done
	! ( $(call layout_check,scripts/check_flat_timing.tcl,$(FLAT_BAD)/check.log,\
		CHECK_TOP_NETLIST=$(TOP)/$(TIMING_STAGE).v CHECK_SLOT_NETLIST=$(SLOT)/$(TIMING_STAGE).v \
		CHECK_TOP_SPEF=$(TOP)/$(TIMING_STAGE) CHECK_SLOT_SPEF=$(FLAT_BAD)/roc_slot \
		CHECK_REPORT=$(FLAT_BAD)/check.rpt) )
	$(call caught,$(FLAT_BAD)/check.log,^FAIL  flat   clk_core     slow        setup worst slack)

# ----------------------------------------------------------------------------
# Electromigration
# ----------------------------------------------------------------------------
# The sign-off's static IR run leaves the current of every supply segment.
# Each wire is held at its layer's minimum width and each via at one cut,
# so a pass is an upper bound on the current density.
EM_LEF      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_RUNS     ?= roc_slot caerleon_roc
EM_CURRENTS  = $(foreach run,$(EM_RUNS),$(foreach net,VDD VSS,build/signoff/$(run)/ir/$(net).current.csv))

check-em: scripts/check_em.py
	$(PYTHON) scripts/check_em.py --lef $(EM_LEF) $(EM_CURRENTS)

# Metal1 and Via4 segments over their limits
EM_BAD := $(TOP)/checks/em_bad

check-em-bad: scripts/check_em.py tests/cases/em_current_bad.csv
	rm -rf $(EM_BAD) && mkdir -p $(EM_BAD)
	! $(PYTHON) scripts/check_em.py --lef $(EM_LEF) tests/cases/em_current_bad.csv > $(EM_BAD)/em.log
	$(call caught,$(EM_BAD)/em.log,^FAIL  em  tests/cases/em_current_bad.csv:2: Metal1 carries)
	$(call caught,$(EM_BAD)/em.log,^FAIL  em  tests/cases/em_current_bad.csv:3: Via4 carries)

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------
.PHONY: cell-classes

# $(call cell_classes,LAYOUT_DIR,LEVEL,CHECKS_DIR,SETUP)
cell_classes = rm -f $(3)/reports/cell_classes.rpt && mkdir -p $(3)/checks $(3)/reports && \
	$(call layout_check,scripts/cell_classes.tcl,$(3)/checks/cell_classes.log,CLASS_LEVEL=$(2) \
		CLASS_DB=$(1)/8_final.odb CLASS_REPORT=$(3)/reports/cell_classes.rpt CLASS_SETUP=$(4))

cell-classes: scripts/cell_classes.tcl scripts/check_common.tcl
	$(call cell_classes,$(SLOT_LAYOUT),roc_slot,$(SLOT_CHECKS),$(SLOT_SETUP))
	$(call cell_classes,$(TOP_LAYOUT),caerleon_roc,$(TOP_CHECKS),$(TOP_SETUP))
