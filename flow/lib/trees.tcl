# ----------------------------------------------------------------------------
# trees.tcl
# Reset tree roots and clock tree measurements
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

# Root of a reset tree: the net driven by the first cell ahead of the given
# reset pin that is not a buffer
proc reset_root_net {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 50 "no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    while {[set driver [net_driver $net]] ne "" && [is_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Flop of a synchronizer stage. Synthesis names it after the polarity of
# its clear, which test_mode joins.
proc sync_stage {name} {
    set block [ord::get_db_block]
    foreach suffix {{$_DFF_PN0_} {$_DFF_PP0_}} {
        set inst [$block findInst $name$suffix]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Cells of the slot's reset synchronizer: its two stages and the gate that
# joins test_mode, whose output is the root of the slot reset tree
proc slot_reset_cells {} {
    set stage1 [sync_stage u_reset_sync.stage1]
    set stage2 [sync_stage u_reset_sync.stage2]
    if {$stage1 eq "NULL" || $stage2 eq "NULL"} {
        utl::error FLW 53 "no slot reset synchronizer"
    }
    set gates {}
    foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match {sg13g2_or2_*} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1} {
        utl::error FLW 54 "[llength $gates] gates join test_mode to the slot reset, one expected"
    }
    return [list $stage1 $stage2 [lindex $gates 0]]
}

proc slot_reset_net {} {
    [[lindex [slot_reset_cells] 2] findITerm X] getNet
}

# The synchronizer stands in the second row, beside the given port on the
# spine edge, so the reset tree grows from there. Its cells are firm, and
# placement and repair leave them where they are.
proc place_slot_reset_cells {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set pin_x [[$bterm getBBox] xMin]
    set rows  [lsort -command {apply {{a b} {
        expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
    }}} [$block getRows]]
    set row   [lindex $rows 1]
    lassign [$row getOrigin] row_x row_y
    set site  [[$row getSite] getWidth]
    # west of the port by 20 um, on the site grid
    set x [expr {$row_x + (($pin_x - [ord::microns_to_dbu 20.0] - $row_x) / $site) * $site}]
    foreach inst [slot_reset_cells] {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setOrient    [$row getOrient]
        $inst setLocation  $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x - $site}]
    }
    utl::info FLW 55 "reset synchronizer at [ord::dbu_to_microns $x] um, row at [ord::dbu_to_microns $row_y] um"
}

# Buffers that repair placed behind a net, at every depth
proc repeaters_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found [$inst getName]
            lappend found {*}[repeaters_behind [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Nets and repeaters of a tree, held as built so that timing repair, which
# takes a reset for data, does not buffer it again
proc hold_tree {net} {
    set nets [list $net]
    set cells {}
    for {set k 0} {$k < [llength $nets]} {incr k} {
        foreach iterm [[lindex $nets $k] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst] || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
                lappend cells $inst
                lappend nets [[lindex [lmap out [$inst getITerms] {
                    expr {[$out isOutputSignal] ? $out : [continue]}
                }] 0] getNet]
            }
        }
    }
    foreach item [concat $nets $cells] {
        $item setDoNotTouch 1
    }
    utl::info FLW 52 "[$net getName]: [llength $cells] tree cells and [llength $nets] nets held"
}

# Input pins behind a net through its buffers and the tree builder's
# inverter pairs
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[tree_sinks [[$inst findITerm X] getNet]]
        } elseif {[string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
            lappend found {*}[tree_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Latest arrival of a rising edge at a pin in one scene, midway between the
# early and late timing
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock pins of the memories and hardened blocks
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

# Memory clock pins sit on the root tree, one clock gate above the gated
# registers, so they are reached earlier than the registers' mean. Each is
# moved behind buffers until its lead is within the target, for at most
# three buffers a pin. A level with hardened blocks names the registers
# that make the mean and the memory pins to move.
proc delay_macro_clocks {clock scene target buffer {registers {}} {pins {}}} {
    if {![llength $registers]} {
        set registers [all_registers -clock [get_clocks $clock] -clock_pins]
    }
    if {![llength $pins]} {
        set pins [macro_clock_pins]
    }
    set arrivals {}
    foreach pin $registers {
        lappend arrivals [rise_arrival $pin $scene]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count 0
    foreach name [lmap pin $pins {get_full_name $pin}] {
        if {[rise_arrival [get_pins $name] $scene] eq ""} continue
        for {set step 0} {$step < 3} {incr step} {
            set lead [expr {$mean - [rise_arrival [get_pins $name] $scene]}]
            if {$lead <= $target} break
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $name]
            estimate_parasitics -placement
            incr count
        }
        utl::info FLW 70 [format "%s: lead %.3f ns over the registers' mean" $name \
            [expr {$mean - [rise_arrival [get_pins $name] $scene]}]]
    }
    utl::info FLW 71 "$count buffers ahead of memory clock pins"
}

# Clock pins of the standard-cell registers of a functional clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc mean_arrival {names scene} {
    set times {}
    foreach name $names {
        set time [rise_arrival [get_pins $name] $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# In shift mode the test clock enters every clock mux. Each mux given as
# {instance pin clock} has its test clock input moved behind buffers until
# the mean arrival at the registers of its functional clock is within the
# tolerance of the reference clock's, for at most four buffers a mux.
# Leaves the session in func.
proc align_test_clock {reference muxes scene tolerance buffer} {
    set_mode func
    set target_pins [register_clock_pins $reference]
    set domains {}
    foreach mux $muxes {
        dict set domains [lindex $mux 0] [register_clock_pins [lindex $mux 2]]
    }
    set_mode shift
    set target [mean_arrival $target_pins $scene]
    set count 0
    foreach mux $muxes {
        lassign $mux inst pin clock
        set names [dict get $domains $inst]
        for {set step 0} {$step < 4} {incr step} {
            if {$target - [mean_arrival $names $scene] <= $tolerance} break
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $inst/$pin]
            estimate_parasitics -placement
            incr count
        }
        utl::info FLW 72 [format "%s: %s registers %.3f ns after %s's mean" $inst $clock \
            [expr {[mean_arrival $names $scene] - $target}] $reference]
    }
    utl::info FLW 73 "$count buffers ahead of test clock inputs"
    set_mode func
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Arrival of a clock at its register clock pins, at the memories' clock pins
# and at the clock pins of hardened blocks. A block's registers are placed
# by adding its own insertion, given as {master {scene {min max}}}, to the
# arrival at its pin. The skew over all sinks counts every group.
proc report_clock_arrivals {clock scenes {block_insertion {}}} {
    set result {}
    foreach scene $scenes {
        set flops {}
        set memories {}
        set blocks {}
        set sinks {}
        foreach pin [concat [all_registers -clock [get_clocks $clock] -clock_pins] [macro_clock_pins]] {
            if {[dict exists $sinks [get_full_name $pin]]} continue
            set time [rise_arrival $pin $scene]
            if {$time eq "" || $clock ni [lmap c [get_property $pin clocks] {get_name $c}]} continue
            dict set sinks [get_full_name $pin] 1
            set master [get_property [get_cells -of_objects $pin] ref_name]
            # A block's shift-mode tree is its functional one
            set corner [regsub {^shift_} $scene {}]
            if {[dict exists $block_insertion $master $corner]} {
                lassign [dict get $block_insertion $master $corner] inside_min inside_max
                lappend blocks [expr {$time + $inside_min}] [expr {$time + $inside_max}]
            } elseif {[get_property [get_cells -of_objects $pin] is_macro]} {
                lappend memories $time
            } else {
                lappend flops $time
            }
        }
        set all [concat $flops $memories $blocks]
        if {![llength $all]} continue
        foreach {label times} [list flops $flops memories $memories "block flops" $blocks] {
            if {![llength $times]} continue
            lassign [spread $times] low high
            puts [format "clock %-9s %-11s %-12s %5d  insertion %6.3f to %6.3f  skew %5.3f" \
                $clock $scene $label [llength $times] $low $high [expr {$high - $low}]]
        }
        lassign [spread $all] low high
        dict set result $scene [list $low $high]
        set line [format "clock %-9s %-11s %-12s %5d  insertion %6.3f to %6.3f  skew %5.3f" \
            $clock $scene "all sinks" [llength $all] $low $high [expr {$high - $low}]]
        if {[llength $memories] && [llength $flops]} {
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            lassign [spread $memories] low high
            append line [format "  memory lead %6.3f to %6.3f" [expr {$mean - $high}] [expr {$mean - $low}]]
        }
        puts $line
    }
    return $result
}

# Release of a reset tree: arrival of the rising edge at every sink, its
# spread, and the worst recovery and removal slack
proc report_reset_release {name net scenes} {
    set pins [lmap iterm [tree_sinks $net] {
        sta::db_to_sta_pin $iterm
    }]
    foreach scene $scenes {
        set times [lmap pin $pins {
            set time [rise_arrival $pin $scene]
            expr {$time eq "" ? [continue] : $time}
        }]
        if {![llength $times]} continue
        set late  [find_timing_paths -to $pins -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack]
        set early [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
        puts [format "reset %-9s %-11s sinks %5d  release %6.3f to %6.3f  skew %5.3f  recovery %7s  removal %7s" \
            $name $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
            [expr {[llength $late] ? [format %.3f [get_property [lindex $late 0] slack]] : "-"}] \
            [expr {[llength $early] ? [format %.3f [get_property [lindex $early 0] slack]] : "-"}]]
    }
}

# ----------------------------------------------------------------------------
# Clock balance of a level's own registers on the routed layout
# ----------------------------------------------------------------------------
# The tree builder balances by its estimates, and the routed wires of some
# gated subtrees come out longer than estimated, so their registers end
# late. These procs even out the arrivals at a level's own registers by
# resizing the tree's buffers and inverters, which keeps the routed nets
# and their extraction.

# Sizes of a tree buffer or inverter, smallest first, or none
proc clock_cell_sizes {master} {
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
        return {}
    }
    lmap size {1 2 4 8 16} {string cat sg13g2_ $kind _ $size}
}

# The level's own registers of a clock; for each buffer or inverter of the
# tree above them that may be resized, the registers below it; and for
# every cell on the way to the root, clock gates and the root included, the
# registers below it. The walk passes clock gates to the root. Cells above
# a memory, a hardened block or a cell held may not be resized, so a change
# moves no other sink. Leaves the session in func.
proc own_clock_tree {clock} {
    set_mode func
    set block [ord::get_db_block]
    set registers {}
    set below {}
    set reach {}
    set fixed {}
    set sinks {}
    foreach pin [concat [all_registers -clock [get_clocks $clock] -clock_pins] [macro_clock_pins]] {
        dict set sinks [get_full_name $pin] $pin
    }
    dict for {pin object} $sinks {
        set iterm [sta::sta_to_db_pin $object]
        set own [string match sg13g2_* [[[$iterm getInst] getMaster] getName]]
        if {$own} {
            dict set ::own_clock_pins $pin $object
            lappend registers $pin
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {$own} {
                dict lappend reach [$inst getName] $pin
            }
            if {[llength [clock_cell_sizes $master]]} {
                if {$own && ![$inst isDoNotTouch]} {
                    dict lappend below [$inst getName] $pin
                } else {
                    dict set fixed [$inst getName] 1
                }
                set net [[$inst findITerm A] getNet]
            } elseif {[string match {sg13g2_*lgcp_*} $master]} {
                set net [[$inst findITerm CLK] getNet]
            } else {
                break
            }
        }
    }
    foreach name [dict keys $fixed] {
        dict unset below $name
    }
    list $registers $below $reach
}

# The registers whose arrival a new size of a tree cell changes: those
# below the cell's driver, whose load it is
proc clock_cell_reach {name below reach} {
    set driver [net_driver [[[[ord::get_db_block] findInst $name] findITerm A] getNet]]
    if {$driver ne "" && [dict exists $reach [[$driver getInst] getName]]} {
        return [dict get $reach [[$driver getInst] getName]]
    }
    dict get $below $name
}

# Arrivals at the given registers in each scene, into the table
proc clock_arrivals {table registers scenes} {
    foreach scene $scenes {
        foreach pin $registers {
            dict set table $scene $pin [rise_arrival [dict get $::own_clock_pins $pin] $scene]
        }
    }
    return $table
}

# How far a scene's arrivals lie outside the window [high - aim, low + aim]
# of the state before a move, summed over registers, and their spread
proc clock_excess {times low high aim} {
    set excess 0.0
    foreach time $times {
        set excess [expr {$excess + max(0.0, $time - ($low + $aim)) + max(0.0, ($high - $aim) - $time)}]
    }
    lassign [spread $times] first last
    list [expr {$last - $first}] $excess
}

# Earliest arrival at the memories' clock pins in one scene, or "" where
# the level has none
proc memory_clock_arrival {scene} {
    set times {}
    foreach pin [macro_clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set time [rise_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}
}

# Earliest, latest and mean arrival in a table's scene, and the lead of the
# earliest memory clock pin over the mean
proc clock_figures {table scene memory} {
    set times [dict values [dict get $table $scene]]
    lassign [spread $times] low high
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    list $low $high $mean [expr {$memory eq "" ? 0.0 : $mean - $memory}]
}

# Resizes tree cells one step at a time: up on the paths to the registers
# within 10 ps of the latest, down on those to the registers within 10 ps
# of the earliest, each only where no register of the other end lies below
# it. A move is kept where it moves registers into the window that the aim
# leaves between the two ends, widens the first scene's spread by no more
# than 3 ps (a lighter load speeds up the cell's siblings), brings the
# latest register no later in any scene, and keeps each other scene's
# spread within the aim or no wider. The mean of the first scene may rise
# only while the memories' lead over it stays within the lead given, since
# the memories and the slots' registers, which the level does not move,
# count in the same skew. No move may add pins over a slew or capacitance
# limit. Cells listed as held are not resized. Returns the cells resized.
proc balance_own_clock {clock scenes aim lead max_moves {held {}}} {
    lassign [own_clock_tree $clock] registers below reach
    foreach name $held {
        dict unset below $name
    }
    set table [clock_arrivals {} $registers $scenes]
    set scene [lindex $scenes 0]
    set memory [memory_clock_arrival $scene]
    set resized {}
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    for {set move 0} {$move < $max_moves} {incr move} {
        set times [dict get $table $scene]
        lassign [clock_figures $table $scene $memory] low high mean lead_now
        if {$high - $low <= $aim} break
        set late  [dict filter $times script {pin time} {expr {$time >= $high - 0.01}}]
        set early [dict filter $times script {pin time} {expr {$time <= $low + 0.01}}]
        set before {}
        foreach other $scenes {
            lassign [spread [dict values [dict get $table $other]]] first last
            dict set before $other [list $first $last \
                {*}[clock_excess [dict values [dict get $table $other]] $first $last $aim]]
        }
        set best ""
        dict for {name pins} $below {
            set has_late  0
            set has_early 0
            foreach pin $pins {
                if {[dict exists $late $pin]} {
                    set has_late 1
                } elseif {[dict exists $early $pin]} {
                    set has_early 1
                }
            }
            if {$has_late == $has_early} continue
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            set sizes [clock_cell_sizes $master]
            set step [expr {[lsearch $sizes $master] + ($has_late ? 1 : -1)}]
            if {$step < 0 || $step >= [llength $sizes]} continue
            replace_cell $name [lindex $sizes $step]
            set trial [clock_arrivals $table [clock_cell_reach $name $below $reach] $scenes]
            set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
            replace_cell $name $master
            if {$over > $limits} continue
            set fit 1
            set score 0.0
            foreach other $scenes {
                lassign [dict get $before $other] first last spread_before excess_before
                set values [dict values [dict get $trial $other]]
                lassign [clock_excess $values $first $last $aim] spread_after excess_after
                if {[tcl::mathfunc::max {*}$values] > $last + 0.0005} {
                    set fit 0
                }
                if {$other eq $scene} {
                    if {$spread_after > $spread_before + 0.003 || $excess_after >= $excess_before - 0.0005} {
                        set fit 0
                    }
                    set score $excess_after
                } elseif {$spread_after > max($aim, $spread_before)} {
                    set fit 0
                }
            }
            set lead_after [lindex [clock_figures $trial $scene $memory] 3]
            if {$lead_after > max($lead, $lead_now) + 0.0005} {
                set fit 0
            }
            if {$fit && ($best eq "" || $score < [lindex $best 2])} {
                set best [list $name [lindex $sizes $step] $score]
            }
        }
        if {$best eq ""} break
        lassign $best name master
        replace_cell $name $master
        dict set resized $name $master
        set table [clock_arrivals $table [clock_cell_reach $name $below $reach] $scenes]
    }
    set table [clock_arrivals $table $registers $scenes]
    foreach other $scenes {
        lassign [clock_figures $table $other [memory_clock_arrival $other]] low high mean lead_now
        utl::info FLW 74 [format "%s %s: %d own registers %.3f to %.3f ns, spread %.3f, memory lead %.3f" \
            $clock $other [llength $registers] $low $high [expr {$high - $low}] $lead_now]
    }
    utl::info FLW 75 "[dict size $resized] tree cells resized"
    return [dict keys $resized]
}

# Balance by resizing, with each resized cell kept where it stands. A cell
# that no longer fits its place is moved by legalization, and its new wires
# no longer match the extraction that timed the move, so such a cell gets
# its old size and place back and is held, and the others are balanced
# again, for at most the given count of tries. Returns the cells resized.
proc balance_in_place {clock scenes aim lead max_moves tries} {
    set block [ord::get_db_block]
    set start {}
    foreach inst [$block getInsts] {
        dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set held {}
    for {set try 1} {$try <= $tries} {incr try} {
        set resized [balance_own_clock $clock $scenes $aim $lead $max_moves $held]
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set moved {}
        foreach name $resized {
            set inst [$block findInst $name]
            lassign [dict get $start $name] master location orient
            lassign $location x0 y0
            lassign [$inst getLocation] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > [ord::microns_to_dbu 10.0]} {
                replace_cell $name $master
                $inst setOrient $orient
                $inst setLocation $x0 $y0
                lappend moved $name
            }
        }
        utl::info FLW 78 "try $try: [llength $resized] cells resized, [llength $moved] of them moved and set back"
        if {![llength $moved]} break
        lappend held {*}$moved
    }
    # Every cell whose size differs from the start
    lmap name [dict keys $start] {
        set inst [$block findInst $name]
        expr {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $start $name] 0] ? $name : [continue]}
    }
}

# Earliest, latest and mean arrival at the level's own registers of a
# clock, and the memories' lead over the mean, one list for each scene
proc own_clock_figures {clock scenes} {
    set registers [lindex [own_clock_tree $clock] 0]
    set table [clock_arrivals {} $registers $scenes]
    set figures {}
    foreach scene $scenes {
        dict set figures $scene [clock_figures $table $scene [memory_clock_arrival $scene]]
    }
    return $figures
}
