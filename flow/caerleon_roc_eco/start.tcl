# ----------------------------------------------------------------------------
# start.tcl
# Release 1.4 top layout as the start of the ECO's comparison
# ----------------------------------------------------------------------------

# The sign-off reads both layouts flat from their LEF and DEF; the start is
# written as a database from release 1.4's final DEF with the same views.
foreach lef $::env(START_LEFS) {
    read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_ODB)
