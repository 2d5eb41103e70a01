# ----------------------------------------------------------------------------
# check_reset_tree.tcl
# Reset reach, release skew and recovery per domain
# ----------------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set report   $::env(CHECK_REPORT)

# The level's own setup, unless a variant names another
set setup [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$level/setup.tcl"}]

source scripts/check_common.tcl

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# Release synchronizer of each domain, its clock, the release skew limit
# where the plan sets one, and whether every flop of the level must take
# its reset from that synchronizer
set domains {
    roc_slot {
        slot {sync u_reset_sync clock clk_core skew 0.6 every 1}
    }
    caerleon_roc {
        core {sync u_clk_rst.u_rst_core_sync clock clk_core skew "" every 0}
        adc  {sync u_clk_rst.u_rst_adc_sync  clock clk_adc  skew "" every 0}
        apb  {sync u_clk_rst.u_rst_apb_sync  clock pclk     skew "" every 0}
        sys  {sync u_clk_rst.u_rst_sys_sync  clock clk_sys  skew "" every 0}
    }
}

# ----------------------------------------------------------------------------
# Flops reached by the release
# ----------------------------------------------------------------------------
namespace eval check {
    variable lib_cells {}
}

proc check::lib_cell {master} {
    variable lib_cells
    set name [$master getName]
    if {![dict exists $lib_cells $name]} {
        dict set lib_cells $name [lindex [get_lib_cells -quiet */$name] 0]
    }
    dict get $lib_cells $name
}

proc check::cell_is {master property} {
    set cell [lib_cell $master]
    expr {$cell ne "" && [get_property $cell $property]}
}

proc check::repeater {master} {
    expr {[cell_is $master is_buffer] || [cell_is $master is_inverter]}
}

proc check::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc check::signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

# A net and every net behind buffers and inverters from it
proc check::repeated_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![repeater [$inst getMaster]]} continue
            set out [output_net $inst]
            if {$out ne "" && $out ni $nets} {
                lappend nets $out
            }
        }
    }
    return $nets
}

# Flops whose RESET_B the synchronizer's last stage reaches through buffers,
# inverters and the gate that joins test_mode. Returns {names gates others}.
proc check::reached_flops {stage} {
    set test_nets [repeated_nets [[[ord::get_db_block] findBTerm test_mode] getNet]]
    set nets [list [output_net $stage]]
    set names {}
    set gates 0
    set others 0
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr others
                continue
            }
            if {[cell_is $master is_sequential]} {
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend names [$inst getName]
                } else {
                    incr others
                }
                continue
            }
            set inputs [signal_inputs $inst]
            set join 0
            if {[llength $inputs] == 2} {
                set other [lindex $inputs [expr {[lindex $inputs 0] eq $iterm}]]
                set join [expr {[$other getNet] ne "NULL" && [$other getNet] in $test_nets}]
            }
            if {![repeater $master] && !$join} {
                incr others
                continue
            }
            incr gates $join
            set out [output_net $inst]
            if {$out ne "" && $out ni $nets} {
                lappend nets $out
            }
        }
    }
    list [lsort -unique $names] $gates $others
}

# Every edge-triggered standard cell of the level, less the synchronizer's
# own two stages, which take the level's reset port, and less the spare
# flops, which hold their reset on a tie (check::spare_resets).
proc check::coverage {domain sync} {
    set cells [get_cells -quiet ${sync}.stage2*]
    if {[llength $cells] != 1} {
        verdict reset 0 "$domain: [llength $cells] cells match ${sync}.stage2"
        return
    }
    lassign [reached_flops [sta::sta_to_db_inst $cells]] reached gates others
    set flops {}
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [string match ${sync}.* [$inst getName]] || [spare $inst]} continue
        lappend flops [$inst getName]
    }
    set known [dict create {*}[concat {*}[lmap name $reached {list $name 1}]]]
    set missed [lmap name [lsort $flops] {expr {[dict exists $known $name] ? [continue] : $name}}]
    foreach name $missed {
        puts "unreached $name"
    }
    note [format "      %-5s test_mode gates on the release path %d, other loads %d" $domain $gates $others]
    verdict reset [expr {[llength $flops] > 0 && ![llength $missed]}] \
        [format "%-5s %d of %d flops reached from %s" \
            $domain [expr {[llength $flops] - [llength $missed]}] [llength $flops] $sync]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# A spare flop is held in reset by a low tie of its group, apart from every
# reset tree, until an ECO gives it a reset of its own.
proc check::spare {inst} {
    string match spare_* [$inst getName]
}

proc check::spare_resets {} {
    set spares {}
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare $inst] || ![cell_is [$inst getMaster] is_sequential]} continue
        lappend spares $inst
        set net [[$inst findITerm RESET_B] getNet]
        set drivers [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
        }]}]
        if {$drivers ne "sg13g2_tielo"} {
            lappend loose [$inst getName]
        }
    }
    verdict reset [expr {[llength $spares] && ![llength $loose]}] \
        [format "spare %d flops held in reset by a low tie, %d not%s" [llength $spares] [llength $loose] \
            [expr {[llength $loose] ? " ([join [lrange $loose 0 2] {, }])" : ""}]]
}

# ----------------------------------------------------------------------------
# Release timing
# ----------------------------------------------------------------------------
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
    source $setup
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
        if {[dict get $facts every]} {
            check::coverage $domain [dict get $facts sync]
        }
        check::measure $domain [dict get $facts sync] [dict get $facts clock] [dict get $facts skew] $corners
    }
    check::spare_resets
}
