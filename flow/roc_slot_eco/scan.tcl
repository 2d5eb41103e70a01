# ----------------------------------------------------------------------------
# scan.tcl
# New registers on the scan enable tree and in the chains
# ----------------------------------------------------------------------------

source flow/roc_slot_eco/setup.tcl

read_db $build_dir/4_trees.odb
set block [ord::get_db_block]
set new_flops [lmap {name output} $eco_registers {$block findInst $name}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en reaches the flops through buffers; each new register leaves the
# port's own net for the nearest branch with room.
set enable [port_net scan_en]
foreach inst $new_flops {
    disconnect_pin [$inst findITerm SCE]
}
foreach inst $new_flops {
    set branch [nearest_leaf $enable $inst SCE]
    connect_pin [$inst findITerm SCE] $branch
    utl::info FLW 97 [format "%-40s SCE now on %-12s %d loads" [$inst getName] [$branch getName] [load_count $branch]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Chains run by location, so each new register goes in behind the nearest
# scan flop of a chain, ahead of that flop's follower. Synchronizer stages
# are passed over, so that each synchronizer stays one run of its chain.
# The loops of the new registers' scan inputs on their own outputs, which
# the logic step left, are opened first.
proc scan_follower {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        }
    }
    return $found
}

foreach inst $new_flops {
    [$inst findITerm SCD] disconnect
}
foreach inst $new_flops {
    lassign [inst_point $inst] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other in $new_flops || [[$other getMaster] findMTerm SCD] eq "NULL"} continue
        if {[string match {*_sync.stage*} [$other getName]]} continue
        set output [[$other findITerm Q] getNet]
        if {$output eq "NULL" || [llength [scan_follower $output]] != 1} continue
        lassign [inst_point $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $other $distance]
        }
    }
    set leader [lindex $best 0]
    set link [[$leader findITerm Q] getNet]
    set follower [lindex [scan_follower $link] 0]
    [$inst findITerm SCD] connect $link
    $follower disconnect
    $follower connect [[$inst findITerm Q] getNet]
    utl::info FLW 98 [format "%-40s after %s, before %s, %.1f um away" [$inst getName] [$leader getName] \
        [[$follower getInst] getName] [ord::dbu_to_microns [lindex $best 1]]]
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input. Port buffers stand at either
# end, and between two flops the repairs left buffers, delay cells and
# inverter pairs in places; every scan flop must lie on one chain.
proc chain_step {net port} {
    set nets [list [list $net 0]]
    set followers {}
    set ends 0
    for {set k 0} {$k < [llength $nets]} {incr k} {
        lassign [lindex $nets $k] net turned
        if {!$turned && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            incr ends
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$turned} {
                lappend followers $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $turned]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$turned}]]
            }
        }
    }
    list $followers $ends
}

set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [port_net "scan_in\[$chain\]"]
    set count 0
    while 1 {
        lassign [chain_step $net $port] followers ends
        if {$ends == 1 && ![llength $followers]} break
        if {$ends || [llength $followers] != 1 || $count > $scan_flops} {
            utl::error FLW 99 "chain $chain breaks at [$net getName] after $count flops"
        }
        set net [[[lindex $followers 0] findITerm Q] getNet]
        incr count
    }
    utl::info FLW 100 "chain scan_in\[$chain\] to scan_out\[$chain\]: $count flops"
    incr chained $count
}
if {$chained != $scan_flops} {
    utl::error FLW 101 "$chained of $scan_flops scan flops are on a chain"
}
utl::info FLW 102 "all $scan_flops scan flops on $chain chains"

write_db $build_dir/5_scan.odb
