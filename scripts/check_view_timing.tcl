# ----------------------------------------------------------------------------
# check_view_timing.tcl
# Top timing view against flat timing at its ports
# ----------------------------------------------------------------------------

set corner       $::env(CHECK_CORNER)
set view_lib     $::env(CHECK_VIEW_LIB)
set view_sdc     $::env(CHECK_VIEW_SDC)
set top_netlist  $::env(CHECK_TOP_NETLIST)
set slot_netlist $::env(CHECK_SLOT_NETLIST)
set top_spef     $::env(CHECK_TOP_SPEF)
set slot_spef    $::env(CHECK_SLOT_SPEF)
set report       $::env(CHECK_REPORT)

# Ports compared, as glob patterns; a test on one edited arc names its port
set selection [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : "*"}]

source scripts/check_common.tcl
source flow/lib/kit.tcl

set slots  {u_slot0 u_slot1 u_slot2 u_slot3}
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# 50 ps is under 1% of the clk_core period and about one buffer delay at
# the slow corner. The view's tables are read at zero slew, on their first
# index, and only the output load falls between two of their points.
set tolerance 0.050

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------
# Pins of the one cell with their attributes and arcs, each arc a dict of
# related_pin, timing_type, sdf_cond and its tables by name. The pins of a
# bus group carry their own arcs, and timing on the bus group itself is
# refused rather than read in part.
proc check::read_view {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text

    # Each open group is {type name attributes arcs}
    set pattern {([A-Za-z_]\w*)\s*\(([^)]*)\)\s*([\{;])|(\})|([A-Za-z_]\w*)\s*:\s*([^;]*);}
    set templates {}
    set pins      {}
    set stack     {}
    foreach {- group argument opening closing attribute value} [regexp -all -inline $pattern $text] {
        if {$closing ne ""} {
            lassign [lindex $stack end] type name attributes arcs
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end 0]
            if {$type eq "lu_table_template"} {
                dict set templates $name $attributes
            } elseif {$type eq "pin"} {
                dict set attributes arcs $arcs
                dict set pins $name $attributes
            } elseif {$type eq "bus" && [llength $arcs]} {
                error "timing of bus group $name in $file is not read"
            } elseif {$type eq "timing"} {
                lset stack end 3 [concat [lindex $stack end 3] [list $attributes]]
            } elseif {$parent eq "timing"} {
                dict set attributes template $name
                set timing [lindex $stack end 2]
                dict set timing tables $type $attributes
                lset stack end 2 $timing
            }
            continue
        }
        set argument [string trim [string map {\" {}} $argument]]
        if {$group ne "" && $opening ne ";"} {
            lappend stack [list $group $argument {} {}]
            continue
        }
        if {![llength $stack]} continue
        if {$group ne ""} {
            set attribute $group
            set value [split [string map {" " {}} $argument] ,]
        } else {
            set value [string trim [string map {\" {}} $value]]
        }
        lset stack end 2 [dict replace [lindex $stack end 2] $attribute $value]
    }
    if {[llength $stack]} {
        error "$file ends inside group [lindex $stack end 0]"
    }
    list $templates $pins
}

# Linear interpolation over one or two table axes, with extrapolation past
# the last points as timing analysis does
proc check::interpolate {indices values point} {
    if {[llength $indices] == 0} {
        return [lindex $values 0]
    }
    set axis [lindex $indices 0]
    set x [lindex $point 0]
    set count [llength $axis]
    set low 0
    if {$count > 1} {
        while {$low < $count - 2 && $x > [lindex $axis $low+1]} {
            incr low
        }
    }
    set stride [expr {[llength $values] / $count}]
    set row_low [lrange $values [expr {$low * $stride}] [expr {($low + 1) * $stride - 1}]]
    set value_low [interpolate [lrange $indices 1 end] $row_low [lrange $point 1 end]]
    if {$count == 1} {
        return $value_low
    }
    set high [expr {$low + 1}]
    set row_high [lrange $values [expr {$high * $stride}] [expr {($high + 1) * $stride - 1}]]
    set value_high [interpolate [lrange $indices 1 end] $row_high [lrange $point 1 end]]
    set x_low [lindex $axis $low]
    set x_high [lindex $axis $high]
    expr {$value_low + ($value_high - $value_low) * ($x - $x_low) / ($x_high - $x_low)}
}

# Value of a table at the named variables, such as
# {related_pin_transition 0 constrained_pin_transition 0}
proc check::table_value {templates table variables} {
    set template [dict get $table template]
    set axes {}
    if {$template ne "scalar"} {
        set axes [dict get $templates $template]
    }
    set indices {}
    set point {}
    foreach axis {1 2 3} {
        if {![dict exists $axes variable_$axis]} break
        set variable [dict get $axes variable_$axis]
        if {![dict exists $variables $variable]} {
            error "table variable $variable has no value"
        }
        if {[dict exists $table index_$axis]} {
            lappend indices [dict get $table index_$axis]
        } else {
            lappend indices [dict get $axes index_$axis]
        }
        lappend point [dict get $variables $variable]
    }
    set size 1
    foreach index $indices {
        set size [expr {$size * [llength $index]}]
    }
    set values [dict get $table values]
    if {[llength $values] != $size} {
        error "table of [llength $values] values on axes of $size points"
    }
    interpolate $indices $values $point
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The view's delay arcs leave out the on-chip variation derates, which the
# parent applies to them as cell delays, while its constraint arcs carry
# them. The cell-delay derates of the constraints are therefore recorded as
# they are read, and a form that this check cannot carry over is refused.
set cell_derate {early {rise 1.0 fall 1.0} late {rise 1.0 fall 1.0}}

rename ::set_timing_derate ::check::sdc_set_timing_derate
proc ::set_timing_derate {args} {
    global cell_derate
    set flags  [lsearch -all -inline -regexp $args {^-}]
    set others [lsearch -all -inline -not -regexp $args {^-}]
    if {[llength $others] != 1 || "-clock" in $flags || "-data" in $flags} {
        error "set_timing_derate $args is not carried over to the view"
    }
    set types [lsearch -all -inline -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]
    if {![llength $types] || "-cell_delay" in $types} {
        set transitions [lmap flag [lsearch -all -inline -regexp $flags {^-(rise|fall)$}] {string range $flag 1 end}]
        if {![llength $transitions]} {
            set transitions {rise fall}
        }
        foreach timing {early late} {
            if {"-$timing" ni $flags} continue
            foreach transition $transitions {
                dict set cell_derate $timing $transition [lindex $others 0]
            }
        }
    }
    ::check::sdc_set_timing_derate {*}$args
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Paths and their points are read through their own methods, because the
# property lookup rejects path objects that lie high in memory.
proc check::ns {seconds} {
    sta::time_sta_ui $seconds
}

proc check::keep {array key value bound} {
    upvar 1 $array found
    if {![info exists found($key)]
            || ($bound eq "max" && $value > $found($key))
            || ($bound eq "min" && $value < $found($key))} {
        set found($key) $value
    }
}

# Earliest rising arrival of the clock at the register that holds a pin
proc check::early_clock_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    with_output_to_variable text [list report_arrival -digits 4 $clock_pin]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $clock_pin]"
    }
    return $early
}

# Constraint at an input port for each capturing clock and data edge, as the
# view defines it: data delay from the port less the capture clock delay
# plus the register's own setup, or the reverse for hold. The port's input
# delay drops out. The reset ports' max-delay exceptions ignore clock
# latency, which the view's recovery arcs keep, so for those paths the
# capture clock's early arrival at the register is taken in, to compare
# the same path.
proc check::flat_inputs {port clock_ports} {
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set start [lindex [$end points] 0]
            set delay [expr {[ns [$end data_arrival_time]] - [ns [sta::Path_arrival $start]]}]
            set bound [$end min_max]
            if {[$end is_output_delay]} {
                set output [get_full_name [$end endpoint]]
                set edge [dict get {^ rise v fall} [$end end_transition]]
                keep result [list combinational $output $edge $bound] $delay $bound
                continue
            }
            set clock [$end target_clk]
            if {$clock eq "NULL" || $clock eq ""} {
                # An input's bound also ends at loads that drive nothing,
                # such as an antenna diode on its net, which no view holds
                set cell [get_cells -of_objects [$end endpoint]]
                if {[$end is_path_delay] && ![llength [get_pins -quiet -of_objects $cell -filter "direction==output"]]} {
                    continue
                }
                keep result [list unclocked [get_full_name [$end endpoint]] $transition $bound] 0 max
                continue
            }
            set capture [dict get $clock_ports [get_name $clock]]
            set edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
            set clock_delay [ns [$end target_clk_delay]]
            if {[$end is_path_delay] && $bound eq "max"} {
                set clock_delay [check::early_clock_arrival [$end endpoint]]
            }
            set margin [ns [$end margin]]
            if {$bound eq "max"} {
                set key [list setup_$edge $capture $transition]
                keep result $key [expr {$delay - $clock_delay + $margin}] max
            } else {
                set key [list hold_$edge $capture $transition]
                keep result $key [expr {$clock_delay + $margin - $delay}] max
            }
            if {[$end is_path_delay]} {
                set ::path_delay_keys([list [get_full_name $port] $key]) 1
            }
        }
    }
    array get result
}

# Clock-to-output delay at an output port for each launching clock, from the
# rising edge at the clock port, latest and earliest
proc check::flat_outputs {port clock_ports} {
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_to $port -path_delay min_max \
            -group_path_count 100000 -endpoint_path_count 1000]
        foreach end $ends {
            set clock [$end startpoint_clock]
            if {$clock eq "NULL" || $clock eq "" || [[$end startpoint] is_top_level_port]} continue
            set edge_time [ns [lindex [$clock waveform] 0]]
            set delay [expr {[ns [$end data_arrival_time]] - $edge_time}]
            set bound [$end min_max]
            keep result [list rising_edge [dict get $clock_ports [get_name $clock]] $transition $bound] $delay $bound
        }
    }
    array get result
}

# ----------------------------------------------------------------------------
# View values
# ----------------------------------------------------------------------------
# Keys as the flat procs make them. A recovery or removal arc stands for a
# setup or hold arc. Where two clock-to-output groups share a clock, the one
# with an sdf_cond holds the early times, as the view's header says.
proc check::view_values {templates name pin slews load} {
    global cell_derate
    set result {}
    set edge_groups {}
    foreach arc [dict get $pin arcs] {
        set type [expr {[dict exists $arc timing_type] ? [dict get $arc timing_type] : "combinational"}]
        set related [dict get $arc related_pin]
        set tables [dict get $arc tables]
        switch -regexp -matchvar parts -- $type {
            {^(setup|recovery|hold|removal)_(rising|falling)$} {
                set kind [dict get {setup setup recovery setup hold hold removal hold} [lindex $parts 1]]
                foreach transition {rise fall} {
                    if {![dict exists $tables ${transition}_constraint]} continue
                    set value [table_value $templates [dict get $tables ${transition}_constraint] [list \
                        related_pin_transition [dict get $slews $related rise] \
                        constrained_pin_transition [dict get $slews $name $transition]]]
                    dict set result [list ${kind}_[lindex $parts 2] $related $transition] $value
                }
            }
            {^rising_edge$} {
                dict lappend edge_groups $related $arc
            }
            {^combinational$} {}
            default {
                dict set result [list unread $type $related] {}
            }
        }
    }
    dict for {related groups} $edge_groups {
        if {[llength $groups] > 2} {
            dict set result [list unread rising_edge $related] {}
            continue
        }
        set early [lindex $groups 0]
        set late  [lindex $groups end]
        foreach group $groups {
            if {[dict exists $group sdf_cond]} {
                set early $group
            } else {
                set late $group
            }
        }
        foreach {timing group bound} [list late $late max early $early min] {
            foreach transition {rise fall} {
                set tables [dict get $group tables]
                if {![dict exists $tables cell_$transition]} continue
                set value [table_value $templates [dict get $tables cell_$transition] [list \
                    input_net_transition [dict get $slews $related rise] \
                    total_output_net_capacitance [dict get $load $transition]]]
                dict set result [list rising_edge $related $transition $bound] \
                    [expr {$value * [dict get $cell_derate $timing $transition]}]
            }
        }
    }
    return $result
}

# Port-to-port arcs sit on the output pin and are keyed at the input, where
# the flat paths start.
proc check::through_values {templates input output arc slews load} {
    global cell_derate
    set result {}
    set tables [dict get $arc tables]
    foreach transition {rise fall} {
        if {![dict exists $tables cell_$transition]} continue
        set value [table_value $templates [dict get $tables cell_$transition] [list \
            input_net_transition [tcl::mathfunc::max {*}[dict values [dict get $slews $input]]] \
            total_output_net_capacitance [dict get $load $transition]]]
        foreach {timing bound} {late max early min} {
            dict set result [list combinational $output $transition $bound] \
                [expr {$value * [dict get $cell_derate $timing $transition]}]
        }
    }
    return $result
}

# Load on an output as the parent sees it, the view pin's own capacitance
# and the external load of the constraints
proc check::output_load {pin port} {
    set external [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap [get_ports $port] max]
        + [sta::port_ext_wire_cap [get_ports $port] max]}]]
    set load {}
    foreach transition {rise fall} {
        set own [expr {[dict exists $pin ${transition}_capacitance]
            ? [dict get $pin ${transition}_capacitance] : [dict get $pin capacitance]}]
        dict set load $transition [expr {$own + $external}]
    }
    return $load
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# One report line for every arc of every port; the verdict lines only for
# those that fail.
proc check::selected {port} {
    global selection
    foreach pattern $selection {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

proc check::row {text} {
    variable lines
    lappend lines $text
}

proc check::compare_port {name view flat} {
    global tolerance worst
    set compared 0
    set keys [lsort -unique [concat [dict keys $view] [dict keys $flat]]]
    foreach key $keys {
        set label [format "%-16s %-12s %-8s %-4s" $name [lindex $key 0] [lindex $key 1] [lindex $key 2]]
        if {[lindex $key 3] ne ""} {
            set label "$label [lindex $key 3]"
        }
        switch [lindex $key 0] {
            unread    { verdict views 0 "$name: view arc [lindex $key 1] from [lindex $key 2] is not compared"; continue }
            unclocked { verdict views 0 "$name: flat path to [lindex $key 1] has no capturing clock"; continue }
        }
        if {![dict exists $view $key]} {
            verdict views 0 "$label: flat path [format %.3f [dict get $flat $key]] ns has no arc in the view"
            continue
        }
        if {![dict exists $flat $key]} {
            verdict views 0 "$label: view arc [format %.3f [dict get $view $key]] ns has no flat path"
            continue
        }
        set liberty [dict get $view $key]
        set timed [dict get $flat $key]
        set difference [expr {abs($liberty - $timed) < 0.0005 ? 0.0 : $liberty - $timed}]
        set flag [expr {abs($difference) <= $tolerance ? "" : "  over"}]
        row [format "      %s %8.3f %8.3f %8.3f%s" $label $liberty $timed $difference $flag]
        if {$flag ne ""} {
            set text [format "%s: view %.3f ns, flat %.3f ns, difference %.3f ns" $label $liberty $timed $difference]
            if {[info exists ::path_delay_keys([list $name $key])]} {
                append text ", flat path timed by a delay exception"
            }
            verdict views 0 $text
        }
        set class [lindex $key 0]
        if {$class eq "rising_edge"} {
            set class "clock-to-output [lindex $key 3]"
        } elseif {[info exists ::path_delay_keys([list $name $key])]} {
            set class "$class exception"
        }
        if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
            dict set worst $class [list $difference $label]
        }
        incr compared
    }
    return $compared
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check::guarded views $report {
    set missing 0
    foreach file [list $view_lib $view_sdc $top_netlist $slot_netlist \
            ${top_spef}_$corner.spef ${slot_spef}_$corner.spef] {
        if {![file exists $file]} {
            check::verdict views 0 "missing input: $file does not exist"
            incr missing
        }
    }
    if {$missing} {
        check::finish $report
    }
    lassign [check::read_view $view_lib] templates view_pins
    if {![dict size $view_pins]} {
        error "$view_lib has no pins"
    }

    read_kit_timing $corner $macros
    read_verilog $slot_netlist
    read_verilog $top_netlist
    link_design caerleon_roc
    foreach slot $slots {
        if {[get_property [get_cells $slot] ref_name] ne "roc_slot"} {
            check::verdict views 0 "$slot is no roc_slot"
        }
    }

    # As the view was written: its own constraints, read without the clock
    # tree flag so that the port delays refer to the clock ports, and the
    # clocks propagated once the parasitics are in
    read_sdc $view_sdc
    check::read_scene_parasitics views $top_spef $corner
    check::read_scene_parasitics views $slot_spef $corner $slots
    set_propagated_clock [all_clocks]

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_name $clock] [get_full_name $source]
        }
    }

    set ports {}
    set slews {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        lappend ports $name
        dict set slews $name rise [get_property $port slew_max_rise]
        dict set slews $name fall [get_property $port slew_max_fall]
    }
    foreach name [dict keys $view_pins] {
        if {$name ni $ports} {
            check::verdict views 0 "view pin $name is no port of the netlist"
        }
    }

    set through {}
    dict for {name pin} $view_pins {
        foreach arc [dict get $pin arcs] {
            if {![dict exists $arc timing_type] || [dict get $arc timing_type] eq "combinational"} {
                dict lappend through [dict get $arc related_pin] [list $name $arc]
            }
        }
    }

    set worst {}
    set compared 0
    set port_count 0
    set quiet {}
    check::row [format "      %-16s %-12s %-8s %-4s %8s %8s %8s" port arc clock edge view flat difference]
    foreach port [lsort -dictionary $ports] {
        if {$port in [dict values $clock_ports]} continue
        if {![check::selected $port]} continue
        if {![dict exists $view_pins $port]} {
            check::verdict views 0 "port $port has no pin in the view"
            continue
        }
        set pin [dict get $view_pins $port]
        if {[dict get $pin direction] eq "input"} {
            set flat [check::flat_inputs [get_ports $port] $clock_ports]
            set view [check::view_values $templates $port $pin $slews {}]
            if {[dict exists $through $port]} {
                foreach entry [dict get $through $port] {
                    lassign $entry output arc
                    set load [check::output_load [dict get $view_pins $output] $output]
                    set view [dict merge $view \
                        [check::through_values $templates $port $output $arc $slews $load]]
                }
            }
        } else {
            set flat [check::flat_outputs [get_ports $port] $clock_ports]
            set view [check::view_values $templates $port $pin $slews [check::output_load $pin $port]]
        }
        set counted [check::compare_port $port $view $flat]
        if {$counted} {
            incr port_count
            incr compared $counted
        } else {
            lappend quiet $port
        }
    }
    if {[llength $quiet]} {
        check::note "      no arc in the view and no flat path: [join $quiet {, }]"
    }

    dict for {class entry} $worst {
        check::note [format "      worst %-22s %7.3f ns at %s" $class {*}$entry]
    }
    check::verdict views [expr {$compared > 0 && $check::faults == 0}] \
        [format "%s corner: %d arcs on %d ports compared, tolerance %.3f ns" $corner $compared $port_count $tolerance]
}
