# ----------------------------------------------------------------------------
# tie_reset_pin.tcl
# Final layout with one flop's reset tied off
# ----------------------------------------------------------------------------

read_db $::env(BAD_IN)
set block [ord::get_db_block]

# Reset pins behind the slot synchronizer, through any gates
set stage [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_reset_sync.stage2*]
if {$stage eq ""} {
    error "no u_reset_sync.stage2 in $::env(BAD_IN)"
}
set nets [list [[[$block findInst $stage] findITerm Q] getNet]]
set flops {}
for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend flops [$inst getName]
            continue
        }
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
                lappend nets [$out getNet]
            }
        }
    }
}
if {![llength $flops]} {
    error "u_reset_sync reaches no reset pin in $::env(BAD_IN)"
}
set flop [$block findInst [lindex [lsort $flops] 0]]

# New tie cell on the flop's origin
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] planted_reset_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block planted_reset_tie]
[$tie findITerm L_HI] connect $net
set pin [$flop findITerm RESET_B]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $net

write_db $::env(BAD_OUT)
puts "tied [$flop getName]"
