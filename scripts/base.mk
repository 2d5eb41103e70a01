# ----------------------------------------------------------------------------
# base.mk
# Release 1.4 base record, its check and the mask XOR
# ----------------------------------------------------------------------------

# The record is committed. Both levels are rebuilt by make, and a rebuilt
# base that differs from the record in any instance or front-end layer is
# not the released one, so no metal-only ECO may start from it.
BASE_RECORD := eco/release_1_4_base.txt
BASE        := build/base
BASE_LEVELS := --level roc_slot $(SLOT)/8_final.def $(SLOT)/8_final.gds \
	--level caerleon_roc $(TOP)/8_final.def $(TOP)/8_final.gds

.PHONY: base-record check-base check-base-bad mask-xor mask-xor-bad

# $(call base_record,OUT,LEVELS)
base_record = test -n "$(PYTHON_EXE)" || { echo "FAIL  base  PYTHON_EXE is not set"; exit 1; }; \
	$(PYTHON_EXE) scripts/base_record.py record --jobs 2 --out $(1) $(2)

# $(call base_compare,REBUILT,LOG); the comparison's lines, shown and kept
base_compare = $(PYTHON_EXE) scripts/base_record.py compare $(BASE_RECORD) $(1) > $(2); \
	status=$$?; cat $(2); exit $$status

base-record: $(SLOT)/8_final.gds $(TOP)/8_final.gds scripts/base_record.py
	$(call base_record,$(BASE)/release_1_4_base.txt,$(BASE_LEVELS))
	@echo "To refresh the committed record: cp $(BASE)/release_1_4_base.txt $(BASE_RECORD)"

# The ECO stage needs this check's mark, which only a base equal to the
# record leaves.
check-base: $(BASE)/checked

$(BASE)/checked: $(SLOT)/8_final.def $(SLOT)/8_final.gds $(TOP)/8_final.def $(TOP)/8_final.gds \
		scripts/base_record.py $(BASE_RECORD)
	rm -f $@
	$(call base_record,$(BASE)/release_1_4_base.txt,$(BASE_LEVELS))
	$(call base_compare,$(BASE)/release_1_4_base.txt,$(BASE)/check.log)
	touch $@

# The top with one inverter moved right by one site and streamed again, so
# that its instance digest and every front-end layer it draws on change
BASE_BAD      := $(BASE)/moved_cell
BASE_BAD_CELL := _07382_
BASE_BAD_LAYERS := Activ GatPoly Cont pSD NWell

check-base-bad: $(SLOT)/8_final.gds $(TOP)/8_final.gds $(SLOT)/abstract/roc_slot.lef \
		scripts/base_record.py tests/cases/move_cell.py $(BASE_RECORD)
	rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)
	$(PYTHON) tests/cases/move_cell.py $(TOP)/8_final.def $(BASE_BAD)/8_final.def \
		--instance $(BASE_BAD_CELL) --sites 1
	$(call stream,$(BASE_BAD)/8_final.def,$(BASE_BAD)/8_final.gds,\
		$(KIT_LEFS) $(COEF_LEF) $(SLOT)/abstract/roc_slot.lef,$(KIT_GDS) $(COEF_GDS) $(SLOT)/8_final.gds)
	$(call base_record,$(BASE_BAD)/record.txt,--level roc_slot $(SLOT)/8_final.def $(SLOT)/8_final.gds \
		--level caerleon_roc $(BASE_BAD)/8_final.def $(BASE_BAD)/8_final.gds)
	! ( $(call base_compare,$(BASE_BAD)/record.txt,$(BASE_BAD)/check.log) )
	$(call caught,$(BASE_BAD)/check.log,^FAIL  base  caerleon_roc instances sha256  recorded)
	$(foreach layer,$(BASE_BAD_LAYERS),\
		$(call caught,$(BASE_BAD)/check.log,^FAIL  base  caerleon_roc layer $(layer)\.drawing [0-9]*/0 sha256  recorded);)

# ----------------------------------------------------------------------------
# Mask XOR
# ----------------------------------------------------------------------------
# Release 1.4's merged top against release 1.5's. Metal and via layers may
# differ, front-end layers must not.
MASK_BASE    ?= $(TOP)/8_final.gds
MASK_ECO     ?= build/caerleon_roc_eco/8_final.gds
MASK_REPORT  ?= $(BASE)/mask_xor.rpt
MASK_THREADS := 4

# $(call mask_xor,BEFORE,AFTER,REPORT)
mask_xor = test -n "$(PYTHON_EXE)" || { echo "FAIL  mask xor  PYTHON_EXE is not set"; exit 1; }; \
	$(PYTHON_EXE) scripts/gds_xor.py --threads $(MASK_THREADS) --report $(3) $(1) $(2)

mask-xor: scripts/gds_xor.py
	$(call mask_xor,$(MASK_BASE),$(MASK_ECO),$(MASK_REPORT))

# The moved inverter of check-base-bad, against the base. Its NWell joins
# the row's, so that mask does not change.
MASK_BAD_LAYERS := Activ GatPoly Cont pSD

mask-xor-bad: check-base-bad scripts/gds_xor.py
	! ( $(call mask_xor,$(TOP)/8_final.gds,$(BASE_BAD)/8_final.gds,$(BASE_BAD)/mask_xor.rpt) )
	$(foreach layer,$(MASK_BAD_LAYERS),\
		$(call caught,$(BASE_BAD)/mask_xor.rpt,^$(layer)\.drawing  *[0-9]*/0  *yes  *[1-9]);)
	$(call caught,$(BASE_BAD)/mask_xor.rpt,^FAIL  mask xor  front-end layers differ)
