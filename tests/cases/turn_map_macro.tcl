# ----------------------------------------------------------------------------
# turn_map_macro.tcl
# Placed slot with one map macro mirrored
# ----------------------------------------------------------------------------

read_db $::env(BAD_IN)
set block [ord::get_db_block]

# First macro by name, mirrored about its horizontal axis so that its pins
# face away from the slot's logic
set macros [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {![llength $macros]} {
    error "no macro in $::env(BAD_IN)"
}
set macro [$block findInst [lindex $macros 0]]
set status [$macro getPlacementStatus]
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient [dict get {R0 MX MX R0 R180 MY MY R180} [$macro getOrient]]
$macro setLocation {*}$corner
$macro setPlacementStatus $status

write_db $::env(BAD_OUT)
puts "mirrored [$macro getName] to [$macro getOrient]"
