# ----------------------------------------------------------------------------
# check_clock_tree.tcl
# Clock insertion and skew per domain, mode and corner
# ----------------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set report   $::env(CHECK_REPORT)

# The level's own setup, unless a variant names another
set setup [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$level/setup.tcl"}]

source scripts/check_common.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Insertion is counted from the level's clock pin. At the top, the slot
# clock ports are their own sinks with their own insertion, and skew is
# taken over the top's registers and memories. The top's shares of the
# clk_core skew (Caerleon-ROC Sizes and Margins, section 10.6) are 0.2 ns
# over its own flops and 0.1 ns of memory clock lead. Every sink of the
# top includes the slots' flops, placed by the slots' measured insertion,
# and test_clk is held to 0.35 ns over them.
set limits {
    roc_slot {
        func  {clk_core {insertion 2.7 skew 0.6 lead 0.1}}
        shift {test_clk {skew 0.5}}
    }
    caerleon_roc {
        func  {clk_core {insertion 5.1 block_insertion 2.4 skew 0.6 flop_skew 0.2 lead 0.1 sink_skew 0.6}
               clk_adc  {skew 0.5}
               pclk     {skew 0.5}
               clk_sys  {skew 0.5}}
        shift {test_clk {skew 0.5 sink_skew 0.35}}
    }
}

proc check::limit {mode clock name} {
    global limits level
    set table [dict get $limits $level $mode]
    if {[dict exists $table $clock $name]} {
        return [dict get $table $clock $name]
    }
    return ""
}

proc check::judge {clock scene name value} {
    set bound [limit [expr {[string match shift_* $scene] ? "shift" : "func"}] $clock $name]
    if {$bound eq ""} return
    verdict clock [expr {$value <= $bound}] \
        [format "%-9s %-11s %-16s %6.3f ns, limit %s" $clock $scene $name $value $bound]
}

# ----------------------------------------------------------------------------
# Sinks of one clock
# ----------------------------------------------------------------------------
# Registers, memories and hardened blocks, each with its rising arrival.
# A clock pin that the rising edge does not reach (an odd count of
# inverters on its branch) is listed as missed, not left out.
proc check::clock_sinks {clock scene} {
    set sinks {flops {} macros {} blocks {} missed {}}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set time [edge_arrival $pin $clock $scene]
        if {$time eq ""} {
            dict lappend sinks missed [get_full_name $pin]
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_* $master]} {
            set kind flops
        } elseif {$master eq "roc_slot"} {
            set kind blocks
        } else {
            set kind macros
        }
        dict lappend sinks $kind $time
    }
    return $sinks
}

proc check::measure {clock scene} {
    set sinks  [clock_sinks $clock $scene]
    set flops  [dict get $sinks flops]
    set macros [dict get $sinks macros]
    set blocks [dict get $sinks blocks]
    set missed [dict get $sinks missed]
    if {[llength $missed]} {
        verdict clock 0 "$clock $scene: [llength $missed] clock pins without a rising $clock edge, [join [lrange $missed 0 2] {, }]"
    }
    if {![llength $flops]} {
        verdict clock 0 "$clock $scene: no register reached"
        return
    }
    set all [concat $flops $macros]
    note [format "      %-9s %-11s %5d flops %s, %d macros, skew %.3f" \
        $clock $scene [llength $flops] [range_text $flops] [llength $macros] [spread $all]]
    judge $clock $scene insertion [tcl::mathfunc::max {*}$all]
    judge $clock $scene skew [spread $all]
    judge $clock $scene flop_skew [spread $flops]
    if {[llength $macros]} {
        note [format "      %-9s %-11s macros %s, lead over the flops' mean %.3f" \
            $clock $scene [range_text $macros] [expr {[mean $flops] - [tcl::mathfunc::min {*}$macros]}]]
        judge $clock $scene lead [expr {[mean $flops] - [tcl::mathfunc::min {*}$macros]}]
    }
    if {[llength $blocks]} {
        note [format "      %-9s %-11s %d slot clock ports %s" $clock $scene [llength $blocks] [range_text $blocks]]
        judge $clock $scene block_insertion [tcl::mathfunc::max {*}$blocks]
        set inside [block_flops $clock $blocks $scene]
        if {[llength $inside]} {
            set every [concat $all $inside]
            note [format "      %-9s %-11s every sink %s with the slots' flops %s" \
                $clock $scene [range_text $every] [range_text $inside]]
            judge $clock $scene sink_skew [spread $every]
        }
    }
}

# Earliest and latest slot flop behind the slot clock ports, from the
# slot's own insertion at the scene's corner. In shift mode test_clk takes
# the slot's functional tree.
proc check::block_flops {clock ports scene} {
    global slot_insertion
    set corner [regsub {^shift_} $scene {}]
    if {![dict exists $slot_insertion roc_slot $corner]} {
        verdict clock 0 "$clock $scene: no slot insertion for corner $corner"
        return {}
    }
    lassign [dict get $slot_insertion roc_slot $corner] low high
    list [expr {[tcl::mathfunc::min {*}$ports] + $low}] [expr {[tcl::mathfunc::max {*}$ports] + $high}]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check::guarded clock $report {
    if {![file exists $database]} {
        check::verdict clock 0 "no clock tree: $database does not exist"
        check::finish $report
    }
    source $setup
    read_db $database
    set ::clock_tree_built 1
    check::read_check_modes $func_sdc $shift_sdc $corners
    if {![check::read_scene_parasitics clock $spef $corners]} {
        set_wire_values
        estimate_parasitics -placement
    }

    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
        foreach clock [dict keys [dict get $limits $level $mode]] {
            set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
            set loose [check::untreed_sinks $pins]
            if {$loose} {
                check::verdict clock 0 "no clock tree: $loose of [llength $pins] $clock sinks on nets of more than 8 loads"
            }
            foreach scene [check::mode_scenes $mode $corners] {
                check::measure $clock $scene
            }
        }
    }
    set_mode func
}
