# ----------------------------------------------------------------------------
# extract.tcl
# Final extraction of a level from its DEF
# ----------------------------------------------------------------------------

# The final parasitics are extracted by the open timer's own extractor from
# the written DEF, as the sign-off extracts them: the layout tool's
# extractor gives about 3% more capacitance on the same wires.
source flow/lib/kit.tcl

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
write_corner_spefs $::env(EXTRACT_PREFIX)
