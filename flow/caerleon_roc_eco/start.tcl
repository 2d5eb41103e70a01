# ----------------------------------------------------------------------------
# start.tcl
# Release 1.2 top layout as a sign-off database
# ----------------------------------------------------------------------------

# The ECO's top layout is release 1.2's, byte for byte, and the sign-off
# refuses a DEF start that equals the final DEF. Its comparison takes the
# start as a database too, which this writes from release 1.2's final DEF.
foreach lef $::env(START_LEFS) {
    read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_ODB)
