# ----------------------------------------------------------------------------
# cell_classes.tcl
# Placed cells of a level counted by class
# ----------------------------------------------------------------------------

set level    $::env(CLASS_LEVEL)
set database $::env(CLASS_DB)
set report   $::env(CLASS_REPORT)

# The level's own setup, unless a variant names another
set setup [expr {[info exists ::env(CLASS_SETUP)] ? $::env(CLASS_SETUP) : "flow/$level/setup.tcl"}]

source scripts/check_common.tcl

# ----------------------------------------------------------------------------
# Class rules
# ----------------------------------------------------------------------------
# Every rule is tested on every cell, and a cell that two rules take fails
# the check. The facts behind them:
#   added     source TIMING, which the layout tool gives every cell that its
#             repairs and tree builder insert (synthesis and the flow's own
#             scan and diode steps leave NONE)
#   repeater  buffer or inverter in the timing view, delay cells included
#   gate      integrated clock gate in the timing view
#   tie       standard cell with outputs and no signal input
#   named     name family the layout tool gives: input*, output*, fanout*,
#             load_slew*, max_cap*, rebuffer*, split*, wire* (repair), remap*
#             (remap), hold* (hold), clkbuf* and clkinv* (tree)
#   clock     drives a net reached from a clock port through repeaters,
#             clock gates and cells whose output the tree builder marked clock
#   reset     drives a net reached from the slot reset root (slot_reset_net)
#             through repeaters
#   spare     spare cell or tie for metal-only ECOs, by its name (spare_gNN_*),
#             counted apart from the logic that it would otherwise join
# Port buffers that hold repair resized to delay cells keep the name, and
# so the class, of a port buffer. The top builds no reset tree, so that row
# stays empty there.
set placed_classes {
    logic                       {$core && !$added && !$sequential && !$repeater && !$tie && !$gate && !$spare}
    flops                       {$core && $sequential && !$gate && !$spare}
    {synthesis buffers}         {$core && !$added && $repeater && !$spare}
    {placement repair buffers}  {$added && $named eq "repair"}
    {remapped logic}            {$added && $named eq "remap"}
    {clock tree}                {$core && ($gate || ($repeater && $named eq "tree" && $clock))}
    {reset tree}                {$core && $repeater && $named eq "tree" && $reset}
    {hold cells}                {$added && $named eq "hold"}
    {antenna diodes}            {$type eq "CORE_ANTENNACELL"}
    {tie cells}                 {$core && $tie && !$spare}
    {spare cells}               {$core && $spare}
}
set apart_classes {
    {fill and decap}            {$type eq "CORE_SPACER"}
    taps                        {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]}
    macros                      {[string match BLOCK* $type]}
}

set name_families {
    repair {^(input|output|fanout|load_slew|max_cap|rebuffer|split|wire)\d+$}
    remap  {^remap\d+$}
    hold   {^hold\d+$}
    tree   {^clk(buf|inv)_}
}

proc name_family {name} {
    foreach {family pattern} $::name_families {
        if {[regexp $pattern $name]} {
            return $family
        }
    }
    return ""
}

proc classes_of {facts rules} {
    dict with facts {}
    set found {}
    foreach {class rule} $rules {
        if $rule {
            lappend found $class
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Master facts
# ----------------------------------------------------------------------------
set master_facts {}

proc master_facts {master} {
    global master_facts
    set name [$master getName]
    if {[dict exists $master_facts $name]} {
        return [dict get $master_facts $name]
    }
    set facts [dict create type [$master getType] repeater 0 sequential 0 gate 0 tie 0 timing 1]
    if {[$master getType] eq "CORE"} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            dict set facts timing 0
        } else {
            dict set facts repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
            dict set facts sequential [get_property $cell is_sequential]
            dict set facts gate [get_property $cell is_clock_gate]
        }
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            switch [$mterm getIoType] {
                INPUT  {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        dict set facts tie [expr {$inputs == 0 && $outputs > 0}]
    }
    dict set master_facts $name $facts
    return $facts
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Clock and reset networks
# ----------------------------------------------------------------------------
# Nets reached from the roots through the cells that the test admits
proc network_nets {roots admits} {
    set reached {}
    set queue $roots
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $reached $net]} continue
        dict set reached $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[{*}$admits $inst]} {
                lappend queue {*}[output_nets $inst]
            }
        }
    }
    return $reached
}

proc passes_clock {inst} {
    set facts [master_facts [$inst getMaster]]
    if {[dict get $facts repeater] || [dict get $facts gate]} {
        return 1
    }
    if {[dict get $facts sequential] || [dict get $facts type] ne "CORE"} {
        return 0
    }
    foreach net [output_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc passes_reset {inst} {
    dict get [master_facts [$inst getMaster]] repeater
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc area_of {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc table_row {label count area {total ""}} {
    set share [expr {$total eq "" ? "" : [format "%5.1f %%" [expr {$total > 0 ? 100.0 * $area / $total : 0.0}]]}]
    check::note [format "      %-26s %8d %13.1f  %s" $label $count $area $share]
}

# Name pattern of a cell, digits folded, for the cells that no rule takes
proc name_pattern {inst} {
    set name [regsub -all {[0-9]+} [$inst getName] "#"]
    if {[string length $name] > 40} {
        set name "[string range $name 0 39]..."
    }
    return "$name ([[$inst getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check::guarded class $report {
    if {![file exists $database]} {
        check::verdict class 0 "no database: $database does not exist"
        check::finish $report
    }
    source $setup
    read_db $database
    set block [ord::get_db_block]

    # Networks
    set clock_roots {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
            lappend clock_roots $net
        }
    }
    if {![llength $clock_roots]} {
        check::verdict class 0 "$level: no clock port"
    }
    set clock_nets [network_nets $clock_roots passes_clock]
    set reset_nets {}
    if {$level eq "roc_slot"} {
        set reset_nets [network_nets [list [slot_reset_net]] passes_reset]
    }

    # Classes of every cell
    set rules  [concat $placed_classes $apart_classes]
    set counts {}
    set areas  {}
    set others {}
    set doubles {}
    set unplaced {}
    set resized 0
    set unknown {}
    set macros {}
    foreach class [concat [dict keys $rules] other] {
        dict set counts $class 0
        dict set areas  $class 0.0
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            dict incr unplaced [name_pattern $inst]
            continue
        }
        set master [master_facts [$inst getMaster]]
        if {![dict get $master timing]} {
            dict set unknown [[$inst getMaster] getName] 1
        }
        set name  [$inst getName]
        set clock 0
        set reset 0
        foreach net [output_nets $inst] {
            set clock [expr {$clock || [dict exists $clock_nets $net]}]
            set reset [expr {$reset || [dict exists $reset_nets $net]}]
        }
        set facts [dict merge $master [dict create \
            core   [expr {[dict get $master type] eq "CORE"}] \
            added  [expr {[$inst getSourceType] eq "TIMING"}] \
            named  [name_family $name] \
            spare  [string match spare_g* $name] \
            clock  $clock \
            reset  $reset]]
        set found [classes_of $facts $rules]
        set area  [area_of $inst]
        switch [llength $found] {
            0 {
                dict incr others [name_pattern $inst]
                dict incr counts other
                dict set areas other [expr {[dict get $areas other] + $area}]
            }
            1 {
                set class [lindex $found 0]
                dict incr counts $class
                dict set areas $class [expr {[dict get $areas $class] + $area}]
                if {$class eq "macros"} {
                    dict incr macros [[$inst getMaster] getName]
                }
                if {[regexp {^(input|output)\d+$} $name]
                        && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                    incr resized
                }
            }
            default {
                lappend doubles "$name ([join $found {, }])"
            }
        }
    }

    # Report
    set placed_count 0
    set placed_area  0.0
    foreach {class rule} $placed_classes {
        incr placed_count [dict get $counts $class]
        set placed_area [expr {$placed_area + [dict get $areas $class]}]
    }
    set other_count [dict get $counts other]
    set other_area  [dict get $areas other]
    incr placed_count $other_count
    set placed_area [expr {$placed_area + $other_area}]

    check::note "Cells of $level by class, $database"
    check::note [format "      %-26s %8s %13s  %s" class cells area_um2 share]
    foreach {class rule} $placed_classes {
        table_row $class [dict get $counts $class] [dict get $areas $class] $placed_area
    }
    table_row other $other_count $other_area $placed_area
    table_row "placed logic" $placed_count $placed_area $placed_area
    set all_count $placed_count
    set all_area  $placed_area
    foreach {class rule} $apart_classes {
        table_row $class [dict get $counts $class] [dict get $areas $class]
        incr all_count [dict get $counts $class]
        set all_area [expr {$all_area + [dict get $areas $class]}]
    }
    table_row "all placed cells" $all_count $all_area
    dict for {master count} $macros {
        check::note [format "      macro: %6d  %s" $count $master]
    }
    if {$resized} {
        check::note "      $resized port buffers resized to delay cells by hold repair are counted as placement repair"
    }
    dict for {pattern count} $others {
        check::note [format "      other: %6d  %s" $count $pattern]
    }

    # Verdicts
    if {[dict size $unknown]} {
        check::verdict class 0 "no timing view for [join [dict keys $unknown] {, }]"
    }
    if {[dict size $unplaced]} {
        check::verdict class 0 "[tcl::mathop::+ {*}[dict values $unplaced]] cells not placed: [join [lrange [dict keys $unplaced] 0 9] {; }]"
    }
    if {[llength $doubles]} {
        check::verdict class 0 "[llength $doubles] cells in two classes: [join [lrange $doubles 0 9] {; }]"
    }
    check::verdict class [expr {![llength $doubles] && ![dict size $unknown] && ![dict size $unplaced]}] \
        "$level: $all_count placed cells, each in exactly one class or in other"
}
