# ----------------------------------------------------------------------------
# wiring.tcl
# Wiring loops on routed nets
# ----------------------------------------------------------------------------

# Nets that check_wiring lists with a loop
proc loop_nets {} {
    utl::teeStringBegin
    check_wiring -verbose
    set report [utl::teeStringEnd]
    set names {}
    foreach {line name} [regexp -all -inline -line {^Loop (\S+) \S+ \([-0-9.]+, [-0-9.]+\)$} $report] {
        lappend names $name
    }
    return [lsort -unique $names]
}

# The router can reach a pin twice, with a via on a pin that it had already
# reached, and its own repair gives up on such a loop. Each loop net loses
# its wire and is routed again, for up to three rounds, since a new route
# can close a loop elsewhere; what is left is reported.
proc reroute_loops {drc_report} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set names [loop_nets]
        if {![llength $names]} break
        foreach name $names {
            odb::dbWire_destroy [[$block findNet [regsub -all {\\} $name {}]] getWire]
        }
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        utl::info FLW 56 "round $round: [llength $names] loop nets routed again"
    }
    utl::info FLW 57 "[llength [loop_nets]] loops left: [loop_nets]"
}
