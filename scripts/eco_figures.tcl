# ----------------------------------------------------------------------------
# eco_figures.tcl
# Slot figures for the ECO run record
# ----------------------------------------------------------------------------

# Run once on the frozen slot and once on the ECO slot, each from its final
# database and parasitics. Each line of the output is a figure name and its
# value, parted by a tab. The select nets that the ECO taps are measured in
# both, by the names that its logic step wrote.
set level_dir $::env(FIGURES_DIR)
set output    $::env(FIGURES_OUT)
set taps      $::env(FIGURES_TAPS)

source flow/roc_slot/setup.tcl

read_db $level_dir/8_final.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
read_corner_spefs $level_dir/8_final $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set figures {}
proc figure {name value} {
    global figures
    lappend figures [list $name $value]
}

proc worst {delay scenes {pins {}} {how -through}} {
    set options [list -path_delay $delay -scenes $scenes -group_path_count 1 -sort_by_slack]
    if {[llength $pins]} {
        lappend options $how $pins
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        return "-"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc plain {name} {
    string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Cells and wiring
# ----------------------------------------------------------------------------
set cells 0
set fillers 0
set unrouted 0
foreach inst [$block getInsts] {
    if {[string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
        incr fillers
    } else {
        incr cells
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
figure cells $cells
figure fillers $fillers
figure unrouted_nets $unrouted

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
foreach mode {func shift} scenes {{slow fast} {shift_slow shift_fast}} {
    set_mode $mode
    foreach scene $scenes {
        figure "setup_$scene" [worst max $scene]
        figure "hold_$scene"  [worst min $scene]
    }
}
set_mode func

# Read-modify-write path: map read data and addends into b_data
set capture {}
set addend {}
set write_data {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^u_map\.a_capture\[} $name]} {
        lappend capture [[$inst findITerm Q] getNet]
    } elseif {[regexp {^u_map\.addend_[iq]\[} $name]} {
        lappend addend [[$inst findITerm Q] getNet]
    } elseif {[regexp {^u_map\.b_data\[} $name]} {
        lappend write_data [sta::db_to_sta_pin [$inst findITerm D]]
    }
}
foreach group {capture addend} {
    set counts [lmap net [set $group] {load_count $net}]
    figure "${group}_nets" [llength $counts]
    figure "${group}_loads_total" [tcl::mathop::+ {*}$counts]
    figure "${group}_loads_max" [tcl::mathfunc::max {*}$counts]
}
set paths [find_timing_paths -to $write_data -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
figure setup_slow_to_b_data [format %.3f [get_property [lindex $paths 0] slack]]

# The select nets that the ECO taps, their loads and the worst slow-corner
# path through each
set source [open $taps]
foreach line [split [read $source] \n] {
    if {![regexp {^(\S+)\t(\S+)} $line -> lane name]} continue
    set net [$block findNet $name]
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [sta::db_to_sta_pin $iterm] : [continue]}}]
    figure "tap $lane $name" "[load_count $net] loads, slow setup [worst max slow $driver]"
}
close $source

# New registers and the ECO's own cells, where they exist
set flags [lmap inst [$block getInsts] {
    expr {[string match *saturated* [$inst getName]] && [$inst findITerm D] ne "NULL" ? [sta::db_to_sta_pin [$inst findITerm D]] : [continue]}
}]
if {[llength $flags]} {
    figure setup_slow_to_flags [format %.3f [get_property [lindex [find_timing_paths -to $flags \
        -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack]]
    figure hold_fast_to_flags [format %.3f [get_property [lindex [find_timing_paths -to $flags \
        -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0] slack]]
}
# ----------------------------------------------------------------------------
# Clock and reset trees
# ----------------------------------------------------------------------------
dict for {scene range} [report_clock_arrivals clk_core {slow fast}] {
    lassign $range low high
    figure "clock_insertion_$scene" [format "%.3f to %.3f" $low $high]
    figure "clock_skew_$scene" [format %.3f [expr {$high - $low}]]
}
set reset_pins [lmap iterm [tree_sinks [slot_reset_net]] {sta::db_to_sta_pin $iterm}]
figure reset_sinks [llength $reset_pins]
foreach scene {slow fast} {
    set times [lmap pin $reset_pins {
        set time [rise_arrival $pin $scene]
        expr {$time eq "" ? [continue] : $time}
    }]
    figure "reset_release_$scene" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    figure "reset_skew_$scene" [format %.3f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    figure "recovery_$scene" [worst max $scene $reset_pins -to]
    figure "removal_$scene" [worst min $scene $reset_pins -to]
}

set target [open $output w]
foreach entry $figures {
    puts $target [join $entry \t]
}
close $target
