# ----------------------------------------------------------------------------
# check_reset_tree.tcl
# Reset release insertion, skew and recovery per domain
# ----------------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set report   $::env(CHECK_REPORT)

source scripts/check_common.tcl

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# Release synchronizer of each domain, its clock, and the release skew limit
# where the plan sets one
set domains {
    roc_slot {
        slot {sync u_reset_sync clock clk_core skew 0.6}
    }
    caerleon_roc {
        core {sync u_clk_rst.u_rst_core_sync clock clk_core skew ""}
        adc  {sync u_clk_rst.u_rst_adc_sync  clock clk_adc  skew ""}
        apb  {sync u_clk_rst.u_rst_apb_sync  clock pclk     skew ""}
        sys  {sync u_clk_rst.u_rst_sys_sync  clock clk_sys  skew ""}
    }
}

# Reset pins that the synchronizer's last stage releases
proc check::reset_sinks {output} {
    set sinks {}
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
        if {[string match */RESET_B [get_full_name $pin]]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc check::worst_slack {pins delay scene} {
    set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

proc check::measure {domain sync clock skew_limit scenes} {
    set cells [get_cells -quiet ${sync}.stage2*]
    if {[llength $cells] != 1} {
        verdict reset 0 "$domain: [llength $cells] cells match ${sync}.stage2"
        return
    }
    set output [get_pins -of_objects $cells -filter "direction == output"]
    set sinks  [reset_sinks $output]
    if {[llength $sinks] < 2} {
        verdict reset 0 "$domain: the synchronizer releases [llength $sinks] reset pins"
        return
    }
    set loose [untreed_sinks $sinks]
    if {$loose} {
        verdict reset 0 "no reset tree: $loose of [llength $sinks] $domain reset pins on nets of more than 8 loads"
    }
    set clock_pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    set loose [untreed_sinks $clock_pins]
    if {$loose} {
        verdict reset 0 "no clock tree: $loose of [llength $clock_pins] $clock sinks on nets of more than 8 loads"
    }

    foreach scene $scenes {
        set start [edge_arrival $output $clock $scene]
        set times [lmap pin $sinks {
            set time [edge_arrival $pin $clock $scene]
            expr {$time eq "" ? [continue] : $time}
        }]
        if {$start eq "" || [llength $times] != [llength $sinks]} {
            verdict reset 0 "$domain $scene: release reaches [llength $times] of [llength $sinks] reset pins"
            continue
        }
        set tree [lmap time $times {expr {$time - $start}}]
        note [format "      %-5s %-6s %5d reset pins, release %s ns after the clock edge, %s after the synchronizer" \
            $domain $scene [llength $sinks] [range_text $times] [range_text $tree]]

        set skew [spread $times]
        if {$skew_limit ne ""} {
            verdict reset [expr {$skew <= $skew_limit}] \
                [format "%-5s %-6s release skew %6.3f ns, limit %.1f" $domain $scene $skew $skew_limit]
        } else {
            note [format "      %-5s %-6s release skew %6.3f ns" $domain $scene $skew]
        }

        foreach {delay name} {max recovery min removal} {
            set slack [worst_slack $sinks $delay $scene]
            if {$slack eq ""} {
                verdict reset 0 "$domain $scene: no $name check timed at the reset pins"
            } else {
                verdict reset [expr {$slack >= 0}] \
                    [format "%-5s %-6s worst %-8s slack %6.3f ns" $domain $scene $name $slack]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check::guarded reset $report {
    if {![file exists $database]} {
        check::verdict reset 0 "no clock tree: $database does not exist"
        check::finish $report
    }
    source flow/$level/setup.tcl
    read_db $database
    set ::clock_tree_built 1
    check::read_check_modes $func_sdc $shift_sdc $corners
    if {![check::read_scene_parasitics reset $spef $corners]} {
        set_wire_values
        estimate_parasitics -placement
    }

    # Test mode holds every reset off, so the trees are timed in func alone.
    set_mode func
    set_propagated_clock [all_clocks]
    dict for {domain facts} [dict get $domains $level] {
        check::measure $domain [dict get $facts sync] [dict get $facts clock] [dict get $facts skew] $corners
    }
}
