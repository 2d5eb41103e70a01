# ----------------------------------------------------------------------------
# views.mk
# Checks of the hand-off views against the layouts
# ----------------------------------------------------------------------------

# The timing check compares the top's Liberty view at each corner with flat
# timing of the hand-off netlists and parasitics. The pin check compares the
# LEF pins of both levels with their GDS. As in checks.mk, a target ending
# in -bad runs its check on a broken copy and succeeds only on the FAIL line
# of the planted fault.

.PHONY: check-views check-views-bad check-view-timing check-view-timing-bad \
	check-lef-pins check-lef-pins-bad

check-views: check-view-timing check-lef-pins

check-views-bad: check-view-timing-bad check-lef-pins-bad

# Hand-off folder of the views, and the top level's folder for the reports
VIEW_HANDOFF ?= $(HANDOFF)
VIEW_CHECKS  ?= $(TOP)

VIEW_TOP  = $(VIEW_HANDOFF)/caerleon_roc
VIEW_SLOT = $(VIEW_HANDOFF)/roc_slot

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The views are written from the top's constraints without the input
# drivers, which the abstract step leaves beside them.
VIEW_CORNERS ?= slow typ fast
VIEW_SDC     ?= $(TOP)/abstract/caerleon_roc.view.sdc
VIEW_TCL     := scripts/check_view_timing.tcl scripts/check_common.tcl flow/lib/kit.tcl

# $(call view_timing,CORNER,LIBERTY,LOG,REPORT[,PORTS])
view_timing = $(call layout_check,scripts/check_view_timing.tcl,$(3),CHECK_CORNER=$(1) \
	CHECK_VIEW_LIB=$(2) CHECK_VIEW_SDC=$(VIEW_SDC) \
	CHECK_TOP_NETLIST=$(VIEW_TOP)/caerleon_roc.v CHECK_SLOT_NETLIST=$(VIEW_SLOT)/roc_slot.v \
	CHECK_TOP_SPEF=$(VIEW_TOP)/caerleon_roc CHECK_SLOT_SPEF=$(VIEW_SLOT)/roc_slot \
	CHECK_REPORT=$(4) $(if $(5),CHECK_PORTS="$(5)"))

VIEW_TIMING := $(addprefix check-view-timing-,$(VIEW_CORNERS))

.PHONY: $(VIEW_TIMING)

check-view-timing: $(VIEW_TIMING)

$(VIEW_TIMING): check-view-timing-%: $(VIEW_TCL)
	rm -f $(VIEW_CHECKS)/reports/views_$*.rpt && mkdir -p $(VIEW_CHECKS)/checks $(VIEW_CHECKS)/reports
	$(call view_timing,$*,$(VIEW_TOP)/caerleon_roc_$*.lib,$(VIEW_CHECKS)/checks/views_$*.log,$(VIEW_CHECKS)/reports/views_$*.rpt)

# The setup of apb_sel at the slow corner raised by 100 ps, twice the
# tolerance. Only that port is compared, so the failure is the edit's. The
# reported difference is the edit plus the view's own, which lies within
# the tolerance.
VIEW_BAD     = $(TOP)/checks/views_bad
VIEW_BAD_LIB = $(VIEW_BAD)/timing/caerleon_roc_slow.lib

check-view-timing-bad: $(VIEW_TCL) tests/cases/edit_liberty_value.py
	rm -rf $(VIEW_BAD)/timing && mkdir -p $(VIEW_BAD)/timing
	$(PYTHON) tests/cases/edit_liberty_value.py $(VIEW_TOP)/caerleon_roc_slow.lib \
		$(VIEW_BAD_LIB) --pin apb_sel --type setup_rising \
		--table rise_constraint --add 0.1
	! ( $(call view_timing,slow,$(VIEW_BAD_LIB),$(VIEW_BAD)/timing/check.log,$(VIEW_BAD)/timing/views.rpt,apb_sel) )
	$(call caught,$(VIEW_BAD)/timing/views.rpt,^FAIL  views  apb_sel  *setup_rising pclk  *rise: view .* difference 0\.\(0[5-9]\|1[0-4]\)[0-9] ns)

# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------
VIEW_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# $(call lef_pins,REPORT,LEF GDS pairs)
lef_pins = test -n "$(PYTHON_EXE)" || { echo "FAIL  pins   PYTHON_EXE is not set"; exit 1; }; \
	$(PYTHON_EXE) scripts/check_lef_pins.py --layers $(VIEW_LAYERS) --report $(1) $(2)

check-lef-pins: scripts/check_lef_pins.py
	mkdir -p $(VIEW_CHECKS)/reports
	$(call lef_pins,$(VIEW_CHECKS)/reports/lef_pins.rpt,$(VIEW_SLOT)/roc_slot.lef $(VIEW_SLOT)/roc_slot.gds \
		$(VIEW_TOP)/caerleon_roc.lef $(VIEW_TOP)/caerleon_roc.gds)

# The top's apb_sel moved 2 um along its edge
check-lef-pins-bad: scripts/check_lef_pins.py tests/cases/move_lef_pin.py
	rm -rf $(VIEW_BAD)/pins && mkdir -p $(VIEW_BAD)/pins
	$(PYTHON) tests/cases/move_lef_pin.py $(VIEW_TOP)/caerleon_roc.lef $(VIEW_BAD)/pins/caerleon_roc.lef \
		--pin apb_sel --dx 2.0
	! ( $(call lef_pins,$(VIEW_BAD)/pins/lef_pins.rpt,$(VIEW_BAD)/pins/caerleon_roc.lef $(VIEW_TOP)/caerleon_roc.gds) )
	$(call caught,$(VIEW_BAD)/pins/lef_pins.rpt,^FAIL  pins   caerleon_roc: pin apb_sel)
