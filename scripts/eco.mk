# ----------------------------------------------------------------------------
# eco.mk
# Patched copies of the sources for the saturation-flag ECO
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. Each patch in eco/ applies to a copy
# of rtl/, tb/ and model/ under build/eco, in the order of their names, and
# the ECO's design files name those copies.
ECO         := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_LIB) $(RTL_SLOT) $(RTL_TOP) $(wildcard tb/*.sv) $(wildcard model/*.py model/roc/*.py)

.PHONY: eco-sources

eco-sources: $(ECO)/applied

$(ECO)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO) && mkdir -p $(ECO)
	cp -r rtl tb model $(ECO)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@
