# ----------------------------------------------------------------------------
# eco.tcl
# Top repair on each corner's extraction after routing
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set_wire_values
set_propagated_clock [all_clocks]

# Layers and adjustments of the routing step, for the incremental routes
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# The database is written before each extraction, which drops the router's
# patches.
write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_corner_spefs $build_dir/7_eco
read_corner_spefs $build_dir/7_eco $corners

set start [cell_states]
set state [eco_state]
report_eco_state "routed" $state
report_slack_table "caerleon_roc func, routed" func {slow fast}
report_slack_table "caerleon_roc shift, routed" shift {shift_slow shift_fast}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# The flow and the sign-off read the same cell Liberty. On the final
# layouts of run r12 this extraction, timed one corner a session, read the
# 20 worst sign-off endpoints of each mode and corner of both levels at
# most 5 ps better than the sign-off for setup and 2 ps for hold
# (compare-timing). The routed state of this stage read the worst setup of
# the top 57 ps and of the slot 4 ps below the sign-off's, and the worst
# hold of the top 3 ps above it and of the slot 6 ps below. The margins of
# 10 ps for setup and 30 ps for hold cover that with room. A round that
# leaves more than it found is taken back.
set setup_margin 0.01
set hold_margin  0.03
set rounds       3

set rerouted {}
for {set round 1} {$round <= $rounds && [eco_left $state $setup_margin $hold_margin]} {incr round} {
    round_begin
    set changes [eco_round $setup_margin $hold_margin $build_dir/7_eco_drc.rpt]
    if {![llength [dict get $changes nets]]} {
        round_end undo
        utl::info FLW 64 "round $round changed nothing and is taken back"
        break
    }
    write_db  $build_dir/7_eco_round.odb
    write_def $build_dir/7_eco_round.def
    write_corner_spefs $build_dir/7_eco
    read_corner_spefs $build_dir/7_eco $corners
    set next [eco_state]
    report_eco_state "round $round" $next
    if {![eco_improved $state $next $setup_margin $hold_margin]} {
        round_end undo
        file delete $build_dir/7_eco_round.odb $build_dir/7_eco_round.def
        utl::info FLW 62 "round $round taken back"
        break
    }
    round_end keep
    file rename -force $build_dir/7_eco_round.odb $build_dir/7_eco.odb
    file rename -force $build_dir/7_eco_round.def $build_dir/7_eco.def
    lappend rerouted {*}[dict get $changes nets]
    set state $next
}

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------
write_corner_spefs $build_dir/7_eco
read_corner_spefs $build_dir/7_eco $corners

set changes [cell_changes $start [cell_states]]
utl::info FLW 63 [format "stage: %d cells added, %d removed, %d resized, %d nets routed again" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes resized]] [llength [lsort -unique $rerouted]]]
report_eco_state "repaired" [eco_state]
report_slack_table "caerleon_roc func, repaired" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "caerleon_roc shift, repaired" shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
write_endpoint_slacks $build_dir/7_eco.slacks.tsv func {slow fast}
