# ----------------------------------------------------------------------------
# tools.mk
# Tool commands and options used by the Makefile
# ----------------------------------------------------------------------------

# Every run uses exactly this many threads, so results repeat
THREADS := 8

SYNTH    := gatesyn
LAYOUT   := laypnr
EQUIV    := eqcheck
SIM      := poppy
OPENROAD := openroad
KLAYOUT  := klayout

FLOW_HOME ?= /opt/orfs/flow
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export FLOW_HOME
export FLOW_THREADS := $(THREADS)
export FLOW_HOOKS   := tools/hooks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top is built at high effort, which takes 9 s, and recovers 3,182 um2
# (0.7% of its cell area) at the same clock; the slot stays at medium.
SYNTH_EFFORT_roc_slot     := medium
SYNTH_EFFORT_caerleon_roc := high

# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,BLACK_BOXES)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
	SYNTH_BLACKBOX="$(5)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT_$(1)) \
	$(SYNTH) tools/synth.tcl > $(2)/1_synth.log 2>&1 \
	|| { tail -30 $(2)/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG[,VARIABLES])
layout = $(3) $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# $(call picture,DEF,PNG,LEF_FILES)
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit flow/lib/picture.tcl > $(2:.png=_picture.log) 2>&1 \
	|| { tail -20 $(2:.png=_picture.log); exit 1; }

# $(call picture_of,SCRIPT,DEF,PNG,LEF_FILES,AREA); a picture by a script
# that sets the viewer's display controls, which need its window
picture_of = PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_LEFS="$(4)" PICTURE_AREA="$(5)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -gui -exit $(1) > $(3:.png=_picture.log) 2>&1 \
	|| { tail -20 $(3:.png=_picture.log); exit 1; }

# $(call open_layout,SCRIPT,LOG[,VARIABLES]); OpenROAD itself, whose
# extractor gives the sign-off's parasitics from a DEF
open_layout = $(3) $(OPENROAD) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# $(call stream,DEF,GDS,LEF_FILES,GDS_FILES)
STREAM_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
stream = $(KLAYOUT) -b -rd tech=$(STREAM_TECH) -rd design=$(1) -rd output=$(2) \
	-rd lefs="$(3)" -rd cells="$(4)" -r flow/lib/stream.py > $(2:.gds=_stream.log) 2>&1 \
	|| { tail -20 $(2:.gds=_stream.log); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference leaves out the scan outputs, which the stitch rewires, and the
# netlist copy turns them into plain wires. Reads past the end of an array
# are x in the RTL, so such an x may take any value in the netlist. The checker refuses linked paths
# and inputs in its working folder, so it runs in the real folder with the
# inputs one level down.
EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The report's verdict and the checker's exit status of a proof that holds
# and of one that must find a difference at a named output. Anything else
# fails, a run that ends on its wall budget (exit 2) or overstays it under
# the timeout included. A report that fails is renamed, so that make does
# not take it for a finished target on the next call.
EQUIV_HOLDS   := EQUIVALENT 0
EQUIV_DIFFERS := NOT-EQUIVALENT 1
EQUIV_BUDGET  := 3600

equiv_judge = import json, os, sys; \
	report, status, verdict, code, *points = sys.argv[1:]; \
	data = json.load(open(report)) if os.path.isfile(report) else {}; \
	found = data.get("verdict", "no report"); \
	differ = [item.get("golden") for item in data.get("comparison", {}).get("differences", [])]; \
	ok = found == verdict and status == code == str(data.get("exit_code")) and all(p in differ for p in points); \
	state = {"EQUIVALENT": "holds", "NOT-EQUIVALENT": "differs"}; \
	got = state.get(found, "undecided" if data else "without a report") + (" at " + ", ".join(differ) if differ else ""); \
	wanted = state[verdict] + (" at " + ", ".join(points) if points else ""); \
	print(("PASS" if ok else "FAIL") + f"  equivalence  proof {got}, exit {status}; wanted {wanted}, exit {code}"); \
	sys.exit(not ok)

# $(call equivalence,TOP,DIR,NETLIST,RTL_FILES,STAGES,CLOCKS,RESET[,DIFFERING_OUTPUT[,BLACK_BOXES]])
# RESET names one reset, or several as "a: 0, b: 0, c" with $(comma).
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(9)) --remove-port scan_out \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; }
	sed -e '/^module $(1)\b/,/);/s/, *scan_out)/)/' -e '/^module $(1)\b/,/);/s/\bscan_out,\?//' \
		-e 's/^\( *\)output \(\[[0-9:]*\] \)\?scan_out;/\1wire \2scan_out;/' $(3) > $(2)/in/net.v
	cp -r $(5) $(2)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]" \
		"constants: {scan_en: 0}" \
		"reset: {$(7): 0}" \
		"reset_cycles: 3" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_BUDGET)" \
		"report_json: 'report.json'" > $(2)/job.yaml
	cd "$$(realpath $(2))" && { timeout $$(($(EQUIV_BUDGET) + 600)) $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -$$([ $$status -eq 0 ] && echo 5 || echo 30) eqcheck.log; \
		$(PYTHON) -c '$(equiv_judge)' report.json $$status $(if $(8),$(EQUIV_DIFFERS) '$(8)',$(EQUIV_HOLDS)) \
		|| { mv -f report.json report.rejected.json 2>/dev/null; exit 1; }; }
endef
comma := ,
space := $(subst x, ,x)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# A run that hangs counts as a failed check.
CHECK_TIMEOUT := 1800

# The kit's cell models run without timing, in the netlists and in the RTL,
# which instantiates its clock gates and muxes.
SIM_GATE_OPTIONS := -nospecify --timescale 1ns/10ps
SIM_RTL_OPTIONS  := -nospecify --timescale 1ns/1ps

# The long bench run keeps its build to its one thread too
SIM_LONG_OPTIONS := $(SIM_RTL_OPTIONS) --build-threads 1

# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS); ends with the simulator's status
simulate = timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(4) > $(3) 2>&1

# $(call layout_check,SCRIPT,LOG,VARIABLES); prints the verdict lines and
# fails unless the script ends cleanly with a PASS and no FAIL
layout_check = $(3) timeout $(CHECK_TIMEOUT) $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	$(1) > $(2) 2>&1; status=$$?; grep -h "^PASS\|^FAIL\|^      " $(2); \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(2) || ! grep -q "^PASS" $(2); then \
		echo "FAIL  $(notdir $(1)) ended with status $$status, log $(2)"; exit 1; fi
