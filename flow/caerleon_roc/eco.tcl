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
set rerouted {}
report_eco_state "routed" $state
report_slack_table "caerleon_roc func, routed" func {slow fast}
report_slack_table "caerleon_roc shift, routed" shift {shift_slow shift_fast}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The top's share of the clk_core skew is 0.2 ns over its own registers at
# each corner, and the coefficient SRAMs' clock pins may lead the
# registers' mean by 0.1 ns (check-clock-tree). The routed arrivals of
# some gated subtrees come out up to 0.15 ns later, against the others,
# than the tree step estimated (run r13), so the tree's cells are resized
# on this extraction toward a spread of 0.15 ns, with the latest register
# no later and the SRAM lead within 0.07 ns. The slots' registers and the
# SRAMs stay where they are, so test_clk over every sink does not widen.
# New wires move the arrivals by some 0.04 ns against the estimate of the
# move, so each round is judged on a new extraction, for at most three
# rounds: it is kept only where the spread at slow narrows, the latest
# register at each corner comes no more than 5 ps later, the spread at fast
# stays within the share and the lead within 0.08 ns or no wider.
set balance_aim    0.15
set balance_lead   0.07
set balance_share  0.2
set balance_rounds 3
proc balance_figures {} {
    set figures [own_clock_figures clk_core {slow fast}]
    foreach scene {slow fast} {
        lassign [dict get $figures $scene] low high mean lead
        utl::info FLW 76 [format "own clk_core registers %s: %.3f to %.3f ns, spread %.3f, SRAM lead %.3f" \
            $scene $low $high [expr {$high - $low}] $lead]
    }
    return $figures
}
proc balance_kept {before after share} {
    lassign [dict get $before slow] low high - lead
    lassign [dict get $after slow] low_after high_after - lead_after
    lassign [dict get $before fast] fast_low fast_high
    lassign [dict get $after fast] fast_low_after fast_high_after
    expr {$high_after - $low_after < $high - $low - 0.001
          && $high_after <= $high + 0.005 && $fast_high_after <= $fast_high + 0.005
          && $fast_high_after - $fast_low_after <= max($share, $fast_high - $fast_low)
          && $lead_after <= max(0.08, $lead)}
}

set figures [balance_figures]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    lassign [dict get $figures slow] low high
    if {$high - $low <= $balance_aim} break
    round_begin
    set before [cell_states]
    global_route -start_incremental
    balance_in_place clk_core {slow fast} $balance_aim $balance_lead 80 4
    set changes [eco_reroute $before $build_dir/7_eco_drc.rpt]
    set kept 0
    if {[llength [dict get $changes nets]]} {
        write_db  $build_dir/7_eco_round.odb
        write_def $build_dir/7_eco_round.def
        write_corner_spefs $build_dir/7_eco
        read_corner_spefs $build_dir/7_eco $corners
        utl::info FLW 79 "balance round $round"
        set next [balance_figures]
        set kept [balance_kept $figures $next $balance_share]
    }
    if {!$kept} {
        round_end undo
        file delete -force $build_dir/7_eco_round.odb $build_dir/7_eco_round.def
        write_corner_spefs $build_dir/7_eco
        read_corner_spefs $build_dir/7_eco $corners
        utl::info FLW 77 "balance round $round taken back"
        break
    }
    round_end keep
    file rename -force $build_dir/7_eco_round.odb $build_dir/7_eco.odb
    file rename -force $build_dir/7_eco_round.def $build_dir/7_eco.def
    lappend rerouted {*}[dict get $changes nets]
    set figures $next
    set state [eco_state]
    report_eco_state "balance round $round" $state
}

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
