# ----------------------------------------------------------------------------
# eco.tcl
# Repair rounds on a routed database
# ----------------------------------------------------------------------------

# Master, location, orientation and signal nets of every cell
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Cells added, removed, resized and moved between two states, and the nets
# whose pins changed or moved
proc cell_changes {before after} {
    set changes [dict create added {} removed {} resized {} moved {} nets {}]
    dict for {name state} $after {
        lassign $state master location orient nets
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            dict lappend changes nets {*}[dict values $nets]
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient old_nets
        set touched 0
        if {$master ne $old_master} {
            dict lappend changes resized $name
            set touched 1
        }
        if {$location ne $old_location || $orient ne $old_orient} {
            dict lappend changes moved $name
            set touched 1
        }
        if {$touched || $nets ne $old_nets} {
            dict lappend changes nets {*}[dict values $nets] {*}[dict values $old_nets]
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
            dict lappend changes nets {*}[dict values [lindex $state 3]]
        }
    }
    dict set changes nets [lsort -unique [dict get $changes nets]]
    return $changes
}

# Worst setup and hold slack over every scene, and the pins that break a
# slew, capacitance or fanout limit
proc eco_state {} {
    dict create setup [worst_slack -max] hold [worst_slack -min] \
        limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count]}]
}

# How far each measure of a state falls short of its aim
proc eco_shortfall {state setup_margin hold_margin} {
    list [expr {max(0.0, $setup_margin - [dict get $state setup])}] \
        [expr {max(0.0, $hold_margin - [dict get $state hold])}] \
        [dict get $state limits]
}

proc eco_left {state setup_margin hold_margin} {
    expr {[tcl::mathop::+ {*}[eco_shortfall $state $setup_margin $hold_margin]] > 0}
}

# A round improves a state if one shortfall shrinks and none grows, by more
# than a picosecond for the slacks
proc eco_improved {before after setup_margin hold_margin} {
    set better 0
    foreach old [eco_shortfall $before $setup_margin $hold_margin] \
            new [eco_shortfall $after $setup_margin $hold_margin] \
            tolerance {0.001 0.001 0} {
        if {$new > $old + $tolerance} {
            return 0
        }
        if {$new < $old - $tolerance} {
            set better 1
        }
    }
    return $better
}

proc report_eco_state {title state} {
    utl::info FLW 60 [format "%s: setup %.3f ns, hold %.3f ns, %d pins over limits" \
        $title [dict get $state setup] [dict get $state hold] [dict get $state limits]]
}

proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# One round: repairs on the parasitics read, legalization of the new and
# resized cells alone, and routing of every net whose pins changed or moved
proc eco_round {setup_margin hold_margin drc_report} {
    set block  [ord::get_db_block]
    set before [cell_states]

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_options
    repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_options
    eco_reroute $before $drc_report
}

# The end of a round whose edits began with global_route -start_incremental:
# legalization of the new and resized cells alone, and routing of every net
# whose pins changed or moved
proc eco_reroute {before drc_report} {
    set block [ord::get_db_block]

    # The other cells are locked, so that only these move
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Closing the incremental routes takes the wires off the nets around
    # congestion, so a round that changed nothing ends here unrouted and
    # must be taken back.
    set changes [cell_changes $before [cell_states]]
    if {![llength [dict get $changes nets]]} {
        global_route -end_incremental
        return $changes
    }
    foreach name [dict get $changes nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

    # Diodes on the new routes, routed again where any were added or a
    # violation is left
    set diodes [diode_count]
    repair_antennas sg13g2_antennanp -ratio_margin 10
    set diodes [expr {[diode_count] - $diodes}]
    if {$diodes || [check_antennas]} {
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    }
    reroute_loops $drc_report
    check_antennas
    report_wiring_faults

    utl::info FLW 61 [format "round: %d cells added, %d removed, %d resized, %d moved, %d nets routed again, %d diodes" \
        [llength [dict get $changes added]] [llength [dict get $changes removed]] \
        [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
        [llength [dict get $changes nets]] $diodes]
    return $changes
}
