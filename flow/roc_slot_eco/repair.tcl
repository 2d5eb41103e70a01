# ----------------------------------------------------------------------------
# repair.tcl
# Routed timing and repair of the new logic alone
# ----------------------------------------------------------------------------

source flow/roc_slot_eco/setup.tcl

read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set_wire_values
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [read_start_states $build_dir/start_cells.txt]

set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# Paths through the new cells judge each round. The slot's worst slacks,
# frozen paths through the tapped selects among them, are reported beside.
proc eco_pins {} {
    global start
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

proc eco_slack {scenes delay} {
    set worst ""
    foreach path [find_timing_paths -through [eco_pins] -path_delay $delay -scenes $scenes \
            -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_eco_paths {title} {
    set_mode func
    set setup [eco_slack {slow fast} max]
    set hold  [eco_slack {slow fast} min]
    set_mode shift
    set shift_hold [eco_slack {shift_slow shift_fast} min]
    set_mode func
    utl::info FLW 110 [format "%s: paths through new cells, setup %.3f ns, hold %.3f ns, shift hold %.3f ns" \
        $title $setup $hold $shift_hold]
    list $setup $hold $shift_hold
}

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_corner_spefs $build_dir/7_eco
read_corner_spefs $build_dir/7_eco $corners
report_eco_state "routed" [eco_state]
set routed [report_eco_paths "routed"]
report_slack_table "roc_slot_eco func, routed" func {slow fast}
report_worst_paths 10 func {slow fast}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The new paths have about 1.5 ns left after the frozen saturation selects
# and gather four map lanes up to 600 um apart. Only the new cells and the
# nets they drive are open to repair: every start cell, clock tree cells
# included, and every other net is held as it is. The repair aims the new
# paths at the frozen slot's worst setup slack at sign-off.
set setup_margin 0.95
set hold_margin  0.03

# The lane clamps keep their size too, since their inputs load frozen
# select nets; what they drive may still be buffered. The holds are lifted
# before each database is written.
proc hold_start {hold} {
    global start eco_prefix held
    if {!$hold} {
        foreach item $held {
            $item setDoNotTouch 0
        }
        set held {}
        return
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([dict exists $start $name] || [string match "${eco_prefix}*_clamp_gate" $name]) && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver ne "" && ![dict exists $start [[$driver getInst] getName]]} continue
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
}
set held {}

# A round that does not raise the worst setup slack of the new paths, or
# that costs hold below its margin, is taken back with its wiring.
set rounds 3
set state $routed
for {set round 1} {$round <= $rounds && [lindex $state 0] < $setup_margin} {incr round} {
    round_begin
    hold_start 1
    set changes [eco_round $setup_margin $hold_margin $build_dir/7_eco_drc.rpt]
    hold_start 0
    if {![llength [dict get $changes nets]]} {
        round_end undo
        utl::info FLW 113 "round $round changed nothing and is taken back"
        break
    }
    write_db  $build_dir/7_eco_round.odb
    write_def $build_dir/7_eco_round.def
    write_corner_spefs $build_dir/7_eco
    read_corner_spefs $build_dir/7_eco $corners
    set next [report_eco_paths "round $round"]
    if {[lindex $next 0] > [lindex $state 0] + 0.001 && [lindex $next 1] >= min($hold_margin, [lindex $state 1])} {
        round_end keep
        file rename -force $build_dir/7_eco_round.odb $build_dir/7_eco.odb
        file rename -force $build_dir/7_eco_round.def $build_dir/7_eco.def
        set state $next
    } else {
        round_end undo
        file delete $build_dir/7_eco_round.odb $build_dir/7_eco_round.def
        utl::info FLW 111 "round $round taken back"
        write_corner_spefs $build_dir/7_eco
        read_corner_spefs $build_dir/7_eco $corners
        break
    }
}
# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------
set changes [eco_changes $start]
if {[llength [dict get $changes moved]]} {
    utl::error FLW 112 "[llength [dict get $changes moved]] start cells moved, such as [lindex [dict get $changes moved] 0]"
}
report_eco_state "repaired" [eco_state]
report_eco_paths "repaired"
report_slack_table "roc_slot_eco func, repaired" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "roc_slot_eco shift, repaired" shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout
