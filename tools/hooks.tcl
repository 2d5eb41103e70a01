# ----------------------------------------------------------------------------
# hooks.tcl
# Router commands and options that the layout scripts use
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# ECO rounds
# ----------------------------------------------------------------------------
# Repairs on a routed database move no cell and never place the die again.
# Hold repair would also pad ends that meet the margin narrowly, against
# crosstalk that the sign-off does not time, so it is kept to the misses.
set eco_setup_options {-skip_cell_moves -skip_placing_again}
set eco_hold_options  {-hold_missed_only -skip_cell_moves -skip_placing_again}

# A round is kept, or taken back with its wiring and parasitics
proc round_begin {} {
    begin_trial
}

proc round_end {outcome} {
    end_trial -$outcome
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Opens, loops and dangling wires on the routed nets, one line each with
# -verbose
proc report_wiring_faults {args} {
    check_wiring {*}$args
}

# Loops of wire that the router left are opened where that breaks no rule
proc open_wiring_loops {} {
    finish_route
}

# Later routes of the nets keep to the layers given
proc restrict_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------
# Estimates from here on foretell the extraction of these rules
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}
