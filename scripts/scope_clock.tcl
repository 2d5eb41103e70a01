# ----------------------------------------------------------------------------
# scope_clock.tcl
# One level's timing at a scoped clk_core period
# ----------------------------------------------------------------------------

set level        $::env(SCOPE_LEVEL)
set period       $::env(SCOPE_PERIOD)
set setup_margin $::env(SCOPE_SETUP_UNCERTAINTY)
set hold_margin  $::env(SCOPE_HOLD_UNCERTAINTY)
set out_dir      $::env(SCOPE_OUT)
set slot_layout  $::env(SCOPE_SLOT_LAYOUT)
set top_layout   $::env(SCOPE_TOP_LAYOUT)

set corner     slow
set path_count 20
set slots      {u_slot0 u_slot1 u_slot2 u_slot3}
set macros     {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Enable pin of the kit's integrated clock gates
set gate_enable GATE

# ----------------------------------------------------------------------------
# Constraints at the scoped period
# ----------------------------------------------------------------------------
# The committed SDC is read unchanged, through wrappers of the commands that
# carry the clk_core period. The period and both uncertainties of clk_core
# are replaced. An I/O or path delay equal to the period as read, or to half
# of it, is the constraints' own fraction of the period (reset and crossing
# bounds, slot and scan port budgets) and is scaled with it. Every other
# value is kept and listed.
namespace eval scope {
    variable release_period ""
    variable fractions {1.0 0.5}
    variable records {}
    variable faults {}
    variable keyed {
        create_clock          {-name -period -waveform -comment}
        set_clock_uncertainty {-from -to -rise_from -rise_to -fall_from -fall_to}
        set_input_delay       {-clock -reference_pin}
        set_output_delay      {-clock -reference_pin}
        set_max_delay         {-from -to -through -rise_from -rise_to -fall_from -fall_to
                               -rise_through -fall_through -comment}
    }
}

# Position of the first word that is neither an option nor its value
proc scope::value_index {command words} {
    variable keyed
    set options [dict get $keyed $command]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $options} {
            incr i
        } elseif {![string match -* $word] || [string is double -strict $word]} {
            return $i
        }
    }
    error "$command $words: no value"
}

proc scope::option {words name} {
    set i [lsearch -exact $words $name]
    expr {$i < 0 ? "" : [lindex $words [expr {$i + 1}]]}
}

# Names of the timer's objects; a word that is no object, such as a clock
# name given as text, stands for itself.
proc scope::names {objects} {
    lmap object $objects {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
            set object
        } elseif {$type eq "Clock"} {
            get_name $object
        } else {
            get_full_name $object
        }
    }
}

# Clock, side and objects of a delay, as a short text
proc scope::target {command words} {
    set parts {}
    foreach name {-clock -from -to -through} {
        set value [option $words $name]
        if {$value ne ""} {
            lappend parts "$name [lindex [names $value] 0]"
        }
    }
    foreach flag {-max -min} {
        if {$flag in $words} {
            lappend parts $flag
        }
    }
    if {$command ne "set_max_delay"} {
        set objects [names [lindex $words [expr {[value_index $command $words] + 1}]]]
        set more [expr {[llength $objects] > 1 ? " and [expr {[llength $objects] - 1}] more" : ""}]
        lappend parts "[lindex $objects 0]$more"
    }
    join $parts " "
}

proc scope::note {command target read used rule} {
    variable records
    lappend records [list $command $target $read $used $rule]
}

proc scope::rewrite {command words} {
    variable release_period
    variable fractions
    switch $command {
        create_clock {
            set name [option $words -name]
            set index [expr {[lsearch -exact $words -period] + 1}]
            if {$name ne "clk_core"} {
                note $command $name [option $words -period] [option $words -period] kept
                return $words
            }
            if {$index == 0 || "-waveform" in $words} {
                error "clk_core is created without a plain -period"
            }
            set release_period [lindex $words $index]
            note $command $name $release_period $::period set
            lset words $index $::period
        }
        set_clock_uncertainty {
            set index [value_index $command $words]
            set clocks [names [lindex $words [expr {$index + 1}]]]
            if {"clk_core" ni $clocks} {
                note $command "$clocks [lrange $words 0 [expr {$index - 1}]]" [lindex $words $index] \
                    [lindex $words $index] kept
                return $words
            }
            set sides [lmap side {-setup -hold} {expr {$side in $words ? $side : [continue]}}]
            if {[llength $clocks] != 1 || [llength $sides] != 1 || [llength $words] != 3} {
                error "set_clock_uncertainty $words: only one side of clk_core alone is scoped"
            }
            set used [expr {$sides eq "-setup" ? $::setup_margin : $::hold_margin}]
            note $command "clk_core $sides" [lindex $words $index] $used set
            lset words $index $used
        }
        default {
            if {$release_period eq ""} {
                error "$command before clk_core is created"
            }
            set index [value_index $command $words]
            set value [lindex $words $index]
            set used $value
            set rule kept
            foreach fraction $fractions {
                if {abs($value - $fraction * $release_period) < 0.0005} {
                    set used [format %.4f [expr {$fraction * $::period}]]
                    set rule "scaled $fraction"
                }
            }
            note $command [target $command $words] $value $used $rule
            lset words $index $used
        }
    }
    return $words
}

# A fault inside a wrapper is kept as well as raised, because the SDC reader
# may report an error of a command and go on.
proc scope::read_scaled_constraints {sdc} {
    variable faults
    set commands {create_clock set_clock_uncertainty set_input_delay set_output_delay set_max_delay}
    foreach command $commands {
        rename ::$command ::scope::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            if {[catch {::scope::rewrite COMMAND $args} words]} {
                lappend ::scope::faults $words
                error $words
            }
            uplevel 1 [list ::scope::sdc_COMMAND {*}$words]
        }]
    }
    set status [catch {read_constraints $sdc} message]
    foreach command $commands {
        rename ::$command {}
        rename ::scope::sdc_$command ::$command
    }
    if {$status} {
        error $message
    }
    if {[llength $faults]} {
        error "constraints: [join $faults {; }]"
    }
}

# Exactly one period and one uncertainty of each side for clk_core, at
# least one delay scaled, and the clock as the timer holds it
proc scope::confirm {} {
    variable records
    foreach {command target} {create_clock clk_core set_clock_uncertainty {clk_core -setup}
            set_clock_uncertainty {clk_core -hold}} {
        set found [lsearch -all -index 1 [lsearch -all -inline -index 0 $records $command] $target]
        if {[llength $found] != 1} {
            error "constraints: [llength $found] settings of $command $target"
        }
    }
    if {![llength [lsearch -all -index 4 -glob $records {scaled *}]]} {
        error "constraints: no delay follows the clk_core period"
    }
    set timed [get_property [get_clocks clk_core] period]
    if {abs($timed - $::period) > 0.0001} {
        error "clk_core is timed at $timed ns, not $::period"
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc scope::worst {pins side} {
    if {![llength $pins]} {
        return -
    }
    set paths [find_timing_paths -to $pins -path_delay $side -scenes $::corner \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return -
    }
    format %.4f [get_property [lindex $paths 0] slack]
}

proc scope::repeater {master} {
    variable repeaters
    if {![info exists repeaters($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set repeaters($master) [expr {$cell ne "" &&
            ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $repeaters($master)
}

# A pin held by a tie cell, through buffers and inverters, has no reset of
# its own.
proc scope::tied {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return 0
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return 0
        }
        set cell [lindex [get_cells -of_objects $driver] 0]
        set master [get_property $cell ref_name]
        if {[string match *tie* $master]} {
            return 1
        }
        if {![repeater $master]} {
            return 0
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    return 0
}

# Reset pins that a synchronizer's last stage releases, and the reset pins
# of its own two stages, which the raw reset reaches
proc scope::reset_pins {sync} {
    set cells [get_cells -quiet ${sync}.stage2*]
    if {[llength $cells] != 1} {
        error "[llength $cells] cells match ${sync}.stage2"
    }
    set output [get_pins -of_objects $cells -filter "direction == output"]
    set released [lmap pin [get_fanout -from $output -endpoints_only -flat] {
        expr {[string match */RESET_B [get_full_name $pin]] ? $pin : [continue]}
    }]
    set raw [get_pins -quiet [list ${sync}.stage1*/RESET_B ${sync}.stage2*/RESET_B]]
    list $released $raw
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
if {[catch {
    file mkdir $out_dir
    set ::env(FLOW_CORNERS) $corner

    # Views, layout and parasitics, as the flow's final report reads them
    if {$level eq "flat"} {
        source flow/lib/kit.tcl
        source flow/lib/checks.tcl
        set_thread_count $::env(FLOW_THREADS)
        read_kit_timing $corner $macros
        foreach netlist [list $slot_layout/8_final.v $top_layout/8_final.v] {
            if {![file readable $netlist]} {
                error "no netlist $netlist"
            }
            read_verilog $netlist
        }
        link_design caerleon_roc
        set func_sdc constraints/caerleon_roc.func.sdc
        set sources [list [list $top_layout/8_final_$corner.spef {}]]
        foreach slot $slots {
            lappend sources [list $slot_layout/8_final_$corner.spef $slot]
        }
        set design "netlists $top_layout/8_final.v $slot_layout/8_final.v"
    } else {
        source flow/$level/setup.tcl
        set layout [dict get [list roc_slot $slot_layout caerleon_roc $top_layout] $level]
        if {![file readable $layout/8_final.odb]} {
            error "no layout $layout/8_final.odb"
        }
        read_db $layout/8_final.odb
        set sources [list [list $layout/8_final_$corner.spef {}]]
        set design "database $layout/8_final.odb"
    }
    set ::clock_tree_built 1
    set_mode func

    utl::teeStringBegin
    foreach source $sources {
        lassign $source file path
        if {![file readable $file]} {
            error "no parasitics $file"
        }
        if {$path eq ""} {
            read_spef -corner $corner $file
        } else {
            read_spef -corner $corner -path $path $file
        }
    }
    set spef_log [utl::teeStringEnd]
    # Tied pins of the slot views (STA-3793) are reported here, and are
    # harmless as in the flow's constraint reader.
    foreach fault [regexp -all -inline -line {^\[(?:WARNING|ERROR) (?:ORD|STA|ODB)-\d+\].*$} $spef_log] {
        if {![string match {\[WARNING STA-3793\]*} $fault]} {
            error "parasitics: $fault"
        }
    }

    scope::read_scaled_constraints $func_sdc
    check_constrained
    set_propagated_clock [all_clocks]
    scope::confirm

    set lines {}
    lappend lines [list run level $level]
    lappend lines [list run period $period]
    lappend lines [list run setup_uncertainty $setup_margin]
    lappend lines [list run hold_uncertainty $hold_margin]
    lappend lines [list run corner $corner]
    lappend lines [list run design $design]
    foreach source $sources {
        lappend lines [list run spef [file normalize [lindex $source 0]] [lindex $source 1]]
    }
    foreach library [get_libs *] {
        lappend lines [list run liberty [get_property $library filename]]
    }
    foreach record $scope::records {
        lappend lines [list constraint {*}$record]
    }
    foreach clock [all_clocks] {
        lappend lines [list clock [get_name $clock] [format %.4f [get_property $clock period]]]
    }

    # Setup slack of every endpoint, worst path per group
    set worst_by_end {}
    set target [open $out_dir/endpoints.tsv.part w]
    foreach group [sta::path_group_names] {
        set paths [find_timing_paths -path_group [list $group] -path_delay max -scenes $corner \
            -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
        set wns -
        set tns 0.0
        set failing 0
        set count 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack eq "INF" || $slack eq "-INF"} continue
            set end [get_full_name [get_property $path endpoint]]
            puts $target [join [list $group [format %.4f $slack] $end \
                [get_full_name [get_property $path startpoint]]] \t]
            if {$wns eq "-"} {
                set wns [format %.4f $slack]
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
            if {![dict exists $worst_by_end $end] || $slack < [dict get $worst_by_end $end]} {
                dict set worst_by_end $end $slack
            }
            incr count
        }
        if {$count} {
            lappend lines [list group $group $wns [format %.4f $tns] $failing $count]
        }
    }
    close $target
    file rename -force $out_dir/endpoints.tsv.part $out_dir/endpoints.tsv

    set slacks [dict values $worst_by_end]
    if {![llength $slacks]} {
        error "no setup endpoint timed"
    }
    set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    lappend lines [list summary setup [format %.4f [tcl::mathfunc::min {*}$slacks]] \
        [format %.4f [tcl::mathop::+ 0.0 {*}$negative]] [llength $negative] [llength $slacks]]

    # Minimum period of the hardened slot's timing view, the worst one
    with_output_to_variable text {report_check_types -min_period -digits 4}
    set pattern {(?n)^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$}
    if {[regexp $pattern $text -> pin required minimum slack]} {
        lappend lines [list period $pin $required $minimum $slack]
    } else {
        lappend lines [list period none]
    }

    # Worst paths of each group with every point, for the split of their delay
    with_output_to_variable text [list report_checks -path_delay max -scenes $corner \
        -group_path_count $path_count -endpoint_path_count 1 -format json -digits 6]
    set target [open $out_dir/paths.json w]
    puts $target $text
    close $target

    # Reset release of each domain, and the raw resets into the synchronizers
    set top_domains {
        core u_clk_rst.u_rst_core_sync
        adc  u_clk_rst.u_rst_adc_sync
        apb  u_clk_rst.u_rst_apb_sync
        sys  u_clk_rst.u_rst_sys_sync
    }
    switch $level {
        roc_slot     {set domains {slot u_reset_sync}}
        caerleon_roc {set domains $top_domains}
        flat         {set domains [concat $top_domains {*}[lmap slot $slots {list $slot $slot/u_reset_sync}]]}
    }
    set covered {}
    dict for {domain sync} $domains {
        lassign [scope::reset_pins $sync] released raw
        foreach {kind pins} [list released $released raw $raw] {
            lappend lines [list reset $domain $kind $sync [llength $pins] \
                [scope::worst $pins max] [scope::worst $pins min]]
            foreach pin $pins {
                dict set covered [get_full_name $pin] 1
            }
        }
    }
    # The top sees a slot's raw reset at the pin of its timing view.
    if {$level eq "caerleon_roc"} {
        foreach slot $slots {
            set pins [get_pins $slot/rst_n]
            lappend lines [list reset $slot view $slot/rst_n 1 [scope::worst $pins max] \
                [scope::worst $pins min]]
        }
    }
    # Reset pins that no domain accounts for: those on a tie (the spare
    # flops and registers without a reset), and any other
    set others {}
    set ties {}
    foreach pin [get_pins -hierarchical */RESET_B] {
        if {[dict exists $covered [get_full_name $pin]]} continue
        if {[scope::tied $pin]} {
            lappend ties $pin
        } else {
            lappend others $pin
        }
    }
    foreach {domain pins} [list tied $ties other $others] {
        lappend lines [list reset $domain - - [llength $pins] [scope::worst $pins max] \
            [scope::worst $pins min]]
    }

    # Clock gates found by their Liberty cell, each enable's setup and hold
    set gates {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_clock_gate]} {
            lappend gates {*}[get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]"]
        }
    }
    foreach gate [lsort -unique [scope::names $gates]] {
        set class [expr {[string match *u_root_gate* $gate] ? "root" :
            [string match u_coef_store.* $gate] ? "coef_store" : "other"}]
        set pins [get_pins $gate/$gate_enable]
        lappend lines [list gate $class $gate [scope::worst $pins max] [scope::worst $pins min]]
    }

    lappend lines end
    set target [open $out_dir/run.tsv.part w]
    foreach line $lines {
        puts $target [join $line \t]
    }
    close $target
    file rename -force $out_dir/run.tsv.part $out_dir/run.tsv
    puts "scope $level at $period ns: [llength $slacks] setup endpoints, report $out_dir/run.tsv"
} message]} {
    puts "ERROR scope $level at $period ns: [lindex [split $message \n] 0]"
    exit 1
}
