# ----------------------------------------------------------------------------
# eco_signoff.mk
# Sign-off, own checks, hand-off and CI of release 1.5
# ----------------------------------------------------------------------------

ECO_HANDOFF := build/handoff_eco

.PHONY: signoff signoff-top-eco handoff-eco checks-eco check-views-eco cell-classes-eco \
	coverage-toggle-eco compare-timing-eco eco-pictures eco-slacks eco-record

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.4 to GDS at both levels, its comparison with the committed
# record of the released base, the ECO on the top and the hand-off views;
# then the sign-off of the slot and of the ECO top, which reads the slot's
# verdict, and every own check on the slot and the ECO top. Every part runs
# even when an earlier one fails, and the target fails at the end if any
# did. SO_OPTIONS adds options of the command, such as --record.
signoff: handoff-eco
	status=0; \
	$(MAKE) signoff-slot || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	$(MAKE) -k eq-slot eq-top-eco-synth checks-eco check-floorplan check-floorplan-eco check-views-eco \
		cell-classes-eco coverage-toggle-eco compare-timing-eco spare-pictures eco-pictures eco-record \
		model-test-eco || status=1; \
	exit $$status

signoff-top-eco: $(ECO)/applied $(TOP_ECO)/1_synth.v $(TOP_ECO)/8_final.gds $(TOP_ECO)/start.odb \
		$(SLOT)/abstract/roc_slot.lef
	$(SIGNOFF) run signoff/caerleon_roc_eco.toml -j $(SO_CORES) $(SO_OPTIONS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The slot's views are release 1.4's; the top's layout, abstract, timing
# views, parasitics, final netlist and constraints come from the ECO's
# database, and its synthesized netlist is the patched RTL's.
handoff-eco: $(SLOT)/8_final.gds $(SLOT)/abstract/roc_slot.lef \
		$(TOP_ECO)/8_final.gds $(TOP_ECO)/abstract/caerleon_roc.lef $(TOP_ECO)/1_synth.v
	$(MAKE) hand_off_folder HANDOFF=$(ECO_HANDOFF) HAND_LEVEL=roc_slot HAND_DIR=$(SLOT)
	$(MAKE) hand_off_folder HANDOFF=$(ECO_HANDOFF) HAND_LEVEL=caerleon_roc HAND_DIR=$(TOP_ECO)
	ls -l $(ECO_HANDOFF)/roc_slot $(ECO_HANDOFF)/caerleon_roc

.PHONY: hand_off_folder

hand_off_folder:
	$(call hand_off,$(HAND_LEVEL),$(HAND_DIR))

# ----------------------------------------------------------------------------
# Own checks on the ECO top
# ----------------------------------------------------------------------------
# The checks of checks.mk, views.mk and coverage.mk on the release 1.4 slot
# and the ECO top, with the patched sources. The scan chains are the base's,
# so their lengths come from its stitch log.
ECO_CHECK_VARIABLES = TOP_LAYOUT=$(TOP_ECO) TOP_CHECKS=$(TOP_ECO) TOP_SETUP=flow/caerleon_roc_eco/setup.tcl \
	SOURCE_ROOT=$(ECO)/ EM_RUNS="roc_slot caerleon_roc_eco" \
	VIEW_HANDOFF=$(ECO_HANDOFF) VIEW_CHECKS=$(TOP_ECO) VIEW_SDC=$(TOP_ECO)/abstract/caerleon_roc.view.sdc \
	TOGGLE_DESIGN=designs/caerleon_roc_eco.json TOGGLE_RTL_ROOT=$(ECO)/rtl TOGGLE_DIR=build/coverage_eco

checks-eco: $(ECO)/applied
	$(MAKE) checks $(ECO_CHECK_VARIABLES)

check-views-eco: handoff-eco
	$(MAKE) check-views $(ECO_CHECK_VARIABLES)

cell-classes-eco: $(TOP_ECO)/8_final.odb
	$(MAKE) cell-classes $(ECO_CHECK_VARIABLES)

coverage-toggle-eco: $(ECO)/applied
	$(MAKE) coverage-toggle $(ECO_CHECK_VARIABLES)

# The flow's final timing of the slot and the ECO top against the sign-off's
compare-timing-eco: $(COMPARE_SCRIPTS)
	status=0; \
	$(MAKE) compare-timing-slot || status=1; \
	$(MAKE) compare-timing-top-eco || status=1; \
	exit $$status

.PHONY: compare-timing-top-eco

compare-timing-top-eco: $(COMPARE_SCRIPTS)
	$(call compare_level,caerleon_roc_eco)

# ----------------------------------------------------------------------------
# Run record
# ----------------------------------------------------------------------------
eco-pictures: $(TOP_ECO)/8_final_eco.png $(TOP_ECO)/8_final_eco_registers.png

# Worst setup and hold slack through each touched net, before the ECO on
# release 1.4's top and after it, at each corner
$(TOP_ECO)/slacks_before.tsv: $(TOP)/8_final.insertion $(TOP_ECO)/8_final.odb scripts/eco_slacks.tcl
	$(call layout,scripts/eco_slacks.tcl,$(TOP_ECO)/slacks_before.log,\
		SLACK_LEVEL=caerleon_roc SLACK_NETS=$(TOP_ECO)/eco_nets.txt SLACK_OUT=$@)

$(TOP_ECO)/slacks_after.tsv: $(TOP_ECO)/8_final.insertion scripts/eco_slacks.tcl
	$(call layout,scripts/eco_slacks.tcl,$(TOP_ECO)/slacks_after.log,\
		SLACK_LEVEL=caerleon_roc_eco SLACK_NETS=$(TOP_ECO)/eco_nets.txt SLACK_OUT=$@)

eco-slacks: $(TOP_ECO)/slacks_before.tsv $(TOP_ECO)/slacks_after.tsv
	paste $(TOP_ECO)/slacks_before.tsv $(TOP_ECO)/slacks_after.tsv | \
		awk -F'\t' 'BEGIN { OFS = "\t" } { print $$1, $$2, $$3, $$7, $$4, $$8 }' | \
		sed '1s/.*/net\tcorner\tsetup_before\tsetup_after\thold_before\thold_after/' > $(TOP_ECO)/slacks.tsv
	column -t $(TOP_ECO)/slacks.tsv

# The ECO's report, the touched nets' slack and the mask comparison
eco-record: eco-slacks mask-xor
	cat $(TOP_ECO)/eco_spares.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks of both base levels and of the ECO top, side by side
# under make -j 3 with five cores each
FUNCTION_LEVELS := roc_slot caerleon_roc caerleon_roc_eco

.PHONY: ci-signoff-function-all ci-function-caerleon_roc_eco

ci-signoff-function-all: $(addprefix ci-function-,$(FUNCTION_LEVELS))

ci-function-caerleon_roc_eco: $(ECO)/applied
	$(MAKE) ci-signoff-function LEVEL=caerleon_roc_eco
