# ----------------------------------------------------------------------------
# setup.tcl
# Saturation-flag ECO on the release 1.2 slot
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

# The ECO starts from the frozen slot's final database and writes its own
set start_dir $build_dir
set build_dir build/roc_slot_eco

# Every cell and net that the ECO adds carries this prefix, but for the new
# registers and their outputs, which take the names of the resynthesized
# netlist.
set eco_prefix eco_sat_

set eco_registers {
    {u_map.saturated\[0\]$_DFFE_PP0P_}    {u_map.saturated\[0\]}
    {u_map.saturated\[1\]$_DFFE_PP0P_}    {u_map.saturated\[1\]}
    {u_map.saturated\[2\]$_DFFE_PP0P_}    {u_map.saturated\[2\]}
    {u_map.saturated\[3\]$_DFFE_PP0P_}    {u_map.saturated\[3\]}
    {u_direct.saturated$_DFF_PP0_}         {u_direct.saturated}
    {u_direct.held_saturated\[0\]$_DFF_PP0_} {u_direct.held_saturated\[0\]}
    {u_direct.held_saturated\[1\]$_DFF_PP0_} {u_direct.held_saturated\[1\]}
    {u_direct.held_saturated\[2\]$_DFF_PP0_} {u_direct.held_saturated\[2\]}
}
set eco_flop sg13g2_sdfrbpq_1

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Instance of a register by the pattern of its name without the escapes
proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 80 "[llength $found] registers match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 81 "[$inst getName]/$pin is not connected"
    }
    return $net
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

# The clock-tree step holds the reset tree's nets as dont_touch, which only
# repair needs to see. A new pin is joined with the hold lifted for that
# moment.
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# Net at the head of a chain of buffers
proc buffered_root {net} {
    while {[set driver [net_driver $net]] ne "" && [is_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Nets of a tree of buffers and inverters below a root that the root's
# edge reaches unturned, each with its depth in tree cells and the pins it
# feeds that are no tree cell
proc tree_nets {root} {
    set nets [list [list $root 0 0]]
    set found {}
    for {set k 0} {$k < [llength $nets]} {incr k} {
        lassign [lindex $nets $k] net depth turned
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match {sg13g2_buf_*} $master]} {
                lappend nets [list [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}] $turned]
            } elseif {[string match {sg13g2_inv_*} $master]} {
                lappend nets [list [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}] [expr {!$turned}]]
            } else {
                lappend sinks $iterm
            }
        }
        if {!$turned} {
            lappend found [list $net $depth $sinks]
        }
    }
    return $found
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_point {net sinks} {
    if {![llength $sinks]} {
        return [inst_point [[net_driver $net] getInst]]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [inst_point [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Net of a tree below the root with room under the fanout limit for one
# more of the named pin: the nearest leaf, whose loads are all that pin of
# scan flops, or where every leaf is full the deepest net of the trunk,
# which reaches the pin one or two tree cells early
proc nearest_leaf {root inst pin {limit 8} {leaves_only 0}} {
    lassign [inst_point $inst] x y
    set best ""
    foreach entry [tree_nets $root] {
        lassign $entry net depth sinks
        if {[load_count $net] >= $limit || [llength [$net getBTerms]]} continue
        set leaf [flop_leaf $sinks $pin]
        if {$leaves_only && !$leaf} continue
        lassign [net_point $net $sinks] net_x net_y
        set cost [list $leaf [expr {$leaf ? 0 : $depth}] [expr {-abs($net_x - $x) - abs($net_y - $y)}]]
        if {$best eq "" || [lcompare $cost [lindex $best 1]] > 0} {
            set best [list $net $cost]
        }
    }
    if {$best eq ""} {
        utl::error FLW 82 "no net below [$root getName] has room for [$inst getName]/$pin"
    }
    return [lindex $best 0]
}

# True when every sink is the named pin of a scan flop
proc flop_leaf {sinks pin} {
    if {![llength $sinks]} {
        return 0
    }
    foreach iterm $sinks {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne $pin || [$master findMTerm SCD] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc sinks_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# A copy of the driver of a leaf, on the same branch, that drives the
# register alone; returns the new leaf net
proc new_leaf {leaf inst output} {
    set block [ord::get_db_block]
    set driver [[net_driver $leaf] getInst]
    set input [[$driver findITerm A] getNet]
    set base [string map {\\ {} [ _ ] {} . _} $output]
    set cell [odb::dbInst_create $block [$driver getMaster] "${::eco_prefix}${base}_clock_leaf"]
    set net [odb::dbNet_create $block "${::eco_prefix}${base}_clock"]
    $net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    connect_pin [$cell findITerm A] $input
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            connect_pin $iterm $net
        }
    }
    connect_pin [$inst findITerm CLK] $net
    set master [$cell getMaster]
    lassign [inst_point $inst] x y
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    return $net
}

# Order of two lists of numbers, the first element first
proc lcompare {a b} {
    foreach x $a y $b {
        if {$x > $y} { return 1 }
        if {$x < $y} { return -1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# The cells of the frozen database, written by the first step and read by
# the later ones to find the touched nets and the figures of the change
proc write_start_states {file} {
    set target [open $file w]
    dict for {name state} [cell_states] {
        puts $target [list $name $state]
    }
    close $target
}

proc read_start_states {file} {
    set source [open $file]
    set states [dict create]
    foreach line [split [read $source] \n] {
        if {$line ne ""} {
            dict set states {*}$line
        }
    }
    close $source
    return $states
}

proc is_filler {name state} {
    string match {sg13g2_fill_*} [lindex $state 0]
}

# Changes against the start, fillers left out, which every step but the
# last takes away
proc eco_changes {start} {
    set before [dict filter $start script {name state} {expr {![is_filler $name $state]}}]
    set after  [dict filter [cell_states] script {name state} {expr {![is_filler $name $state]}}]
    cell_changes $before $after
}
