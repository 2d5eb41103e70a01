# ----------------------------------------------------------------------------
# remove_spare_group.tcl
# Placed level with one spare group deleted
# ----------------------------------------------------------------------------

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set prefix [format "spare_g%02d_" $::env(BAD_GROUP)]

# The group's cells and then its tie nets, which nothing else joins. Both
# are held against repair, so the hold is taken off first.
set cells [lmap inst [$block getInsts] {
    expr {[string match ${prefix}* [$inst getName]] ? $inst : [continue]}
}]
if {![llength $cells]} {
    error "no cell named ${prefix}* in $::env(BAD_IN)"
}
set nets [lmap net [$block getNets] {
    expr {[string match ${prefix}* [$net getName]] ? $net : [continue]}
}]
foreach item [concat $cells $nets] {
    $item setDoNotTouch 0
}
foreach inst $cells {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}

write_db $::env(BAD_OUT)
puts "deleted [llength $cells] cells and [llength $nets] nets named ${prefix}*"
