# ----------------------------------------------------------------------------
# clock_leaf_cell.tcl
# Final layout with a cell added on one leaf clock net
# ----------------------------------------------------------------------------

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(BAD_CELL)]
if {$master eq "NULL"} {
    error "no cell $::env(BAD_CELL)"
}
foreach term [$master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
        set output [$term getName]
    }
}

# Leaf net of the first flop by name that a buffer or inverter drives,
# among the flops whose names match BAD_FLOPS where it is given
set flops [expr {[info exists ::env(BAD_FLOPS)] ? $::env(BAD_FLOPS) : "*"}]
set leaves {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![string match $flops [$inst getName]]} continue
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list [$inst getName] [[$pin getNet] getName]]
            break
        }
    }
}
if {![llength $leaves]} {
    error "no flop of $::env(BAD_IN) is clocked from a buffer or inverter"
}
set net [$block findNet [lindex [lsort -index 0 $leaves] 0 1]]

# The driver now feeds the added cell, which drives the leaf net
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
$net setDoNotTouch 0
[$driver getInst] setDoNotTouch 0
set feed [odb::dbNet_create $block planted_clock_feed]
$feed setSigType CLOCK
$driver disconnect
$driver connect $feed
set added [odb::dbInst_create $block $master planted_clock_cell]
$added setLocation {*}[[$driver getInst] getLocation]
$added setPlacementStatus PLACED
[$added findITerm A] connect $feed
[$added findITerm $output] connect $net

write_db $::env(BAD_OUT)
puts "added $::env(BAD_CELL) on [$net getName]"
