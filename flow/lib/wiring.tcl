# ----------------------------------------------------------------------------
# wiring.tcl
# Wiring loops on routed nets
# ----------------------------------------------------------------------------

# Nets that the wiring report lists with a loop, each with the layers of its loops
proc loop_layers {} {
    utl::teeStringBegin
    report_wiring_faults -verbose
    set report [utl::teeStringEnd]
    set loops [dict create]
    foreach {line name layer} [regexp -all -inline -line {^Loop (\S+) (\S+) \([-0-9.]+, [-0-9.]+\)$} $report] {
        dict lappend loops $name $layer
    }
    return $loops
}

# Routing layers on the larger side of a layer, the upper one on a tie
proc layers_beside {layer} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set level  [[$tech findLayer $layer] getRoutingLevel]
    set bottom [$block getMinRoutingLayer]
    set top    [$block getMaxRoutingLayer]
    if {$level - $bottom > $top - $level} {
        return "[[$tech findRoutingLayer $bottom] getName]-[[$tech findRoutingLayer [expr {$level - 1}]] getName]"
    }
    return "[[$tech findRoutingLayer [expr {$level + 1}]] getName]-[[$tech findRoutingLayer $top] getName]"
}

# The router can reach a pin twice, and its own repair gives up on such a
# loop. Each loop net loses its wire and is routed again, for up to three
# rounds, since a new route can close a loop elsewhere. A net that loops
# again would take the same way in, so it is routed without the loop's layer
# and its pins there are entered by vias.
proc reroute_loops {drc_report} {
    set block [ord::get_db_block]
    set seen  {}
    for {set round 1} {$round <= 3} {incr round} {
        set loops [loop_layers]
        if {![dict size $loops]} break
        set limited {}
        dict for {name layers} $loops {
            if {$name in $seen} {
                restrict_net_layers [layers_beside [lindex $layers 0]] [get_nets $name]
                lappend limited $name
            }
            lappend seen $name
            odb::dbWire_destroy [[$block findNet [regsub -all {\\} $name {}]] getWire]
        }
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        utl::info FLW 56 "round $round: [dict size $loops] loop nets routed again, [llength $limited] without their loop's layer"
    }
    set loops [loop_layers]
    utl::info FLW 57 "[dict size $loops] loops left: [dict keys $loops]"
}
