# ----------------------------------------------------------------------------
# check_flat_timing.tcl
# Timing and clk_core skew across the hierarchy
# ----------------------------------------------------------------------------

set top_netlist  $::env(CHECK_TOP_NETLIST)
set slot_netlist $::env(CHECK_SLOT_NETLIST)
set top_spef     $::env(CHECK_TOP_SPEF)
set slot_spef    $::env(CHECK_SLOT_SPEF)
set report       $::env(CHECK_REPORT)

source scripts/check_common.tcl
source flow/lib/kit.tcl

set corners {slow fast}
set slots   {u_slot0 u_slot1 u_slot2 u_slot3}
set macros  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Insertion from the top's clock pin and skew over every sink of a clock,
# the slots' registers and memories included. test_clk is also held to its
# 0.35 ns target (Caerleon-ROC Sizes and Margins, section 10.6).
set limits {
    func  {clk_core {insertion 5.1 skew 0.6}
           clk_adc  {skew 0.5}
           pclk     {skew 0.5}
           clk_sys  {skew 0.5}}
    shift {test_clk {skew 0.5 target_skew 0.35}}
}

proc check::measure_clock {clock scene bounds} {
    set times {}
    set missed {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set time [edge_arrival $pin $clock $scene]
        if {$time eq ""} {
            lappend missed [get_full_name $pin]
        } else {
            lappend times $time
        }
    }
    if {[llength $missed]} {
        verdict flat 0 "$clock $scene: [llength $missed] clock pins without a rising $clock edge, [join [lrange $missed 0 2] {, }]"
    }
    if {![llength $times]} {
        verdict flat 0 "$clock $scene: no register reached"
        return
    }
    note [format "      %-9s %-11s %6d sinks, arrival %s ns" $clock $scene [llength $times] [range_text $times]]
    foreach {name value} [list insertion [tcl::mathfunc::max {*}$times] skew [spread $times] \
            target_skew [spread $times]] {
        if {[dict exists $bounds $name]} {
            set bound [dict get $bounds $name]
            verdict flat [expr {$value <= $bound}] \
                [format "%-9s %-11s %-11s %6.3f ns, limit %s" $clock $scene $name $value $bound]
        }
    }
}

proc check::measure_slack {scene} {
    foreach group [sta::path_group_names] {
        foreach {delay name} {max setup min hold} {
            set paths [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene \
                -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} continue
            set slack [get_property [lindex $paths 0] slack]
            verdict flat [expr {$slack >= 0}] \
                [format "%-12s %-11s %-5s worst slack %7.3f ns" $group $scene $name $slack]
        }
    }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check::guarded flat $report {
    set missing 0
    foreach netlist [list $top_netlist $slot_netlist] {
        if {![file exists $netlist]} {
            check::verdict flat 0 "no routed netlist: $netlist does not exist"
            incr missing
        }
    }
    if {$missing} {
        foreach prefix [list $top_spef $slot_spef] {
            foreach corner $corners {
                if {![file exists ${prefix}_$corner.spef]} {
                    check::verdict flat 0 "no SPEF: ${prefix}_$corner.spef does not exist"
                }
            }
        }
        check::finish $report
    }
    read_kit_timing $corners $macros
    read_verilog $slot_netlist
    read_verilog $top_netlist
    link_design caerleon_roc
    foreach slot $slots {
        if {[get_property [get_cells $slot] ref_name] ne "roc_slot"} {
            check::verdict flat 0 "$slot is no roc_slot"
        }
    }

    set ::clock_tree_built 1
    check::read_check_modes constraints/caerleon_roc.func.sdc constraints/caerleon_roc.shift.sdc $corners
    check::read_scene_parasitics flat $top_spef $corners
    check::read_scene_parasitics flat $slot_spef $corners $slots

    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
        foreach clock [dict keys [dict get $limits $mode]] {
            set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
            set loose [check::untreed_sinks $pins]
            if {$loose} {
                check::verdict flat 0 "no clock tree: $loose of [llength $pins] $clock sinks on nets of more than 8 loads"
            }
        }
        foreach scene [check::mode_scenes $mode $corners] {
            check::measure_slack $scene
            dict for {clock bounds} [dict get $limits $mode] {
                check::measure_clock $clock $scene $bounds
            }
        }
    }
    set_mode func
}
