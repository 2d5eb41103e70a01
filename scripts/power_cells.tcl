# ----------------------------------------------------------------------------
# power_cells.tcl
# Power class and clock leaf of every cell
# ----------------------------------------------------------------------------

set level    $::env(POWER_LEVEL)
set database $::env(POWER_DB)
set output   $::env(POWER_CELLS)
set report   $::env(POWER_REPORT)

source scripts/check_common.tcl
source flow/lib/kit.tcl

# ----------------------------------------------------------------------------
# Master facts
# ----------------------------------------------------------------------------
# Classes come from the typical timing view, the corner of the power run.
# A register is a sequential cell that is not a clock gate, and its clock
# pins are the library pins marked as register clocks.
set master_facts {}

proc master_facts {master} {
    global master_facts
    set name [$master getName]
    if {[dict exists $master_facts $name]} {
        return [dict get $master_facts $name]
    }
    set type [$master getType]
    set facts [dict create type $type kind physical clock_pins {} timing 1]
    if {[string match BLOCK* $type]} {
        dict set facts kind macro
    } elseif {$type eq "CORE"} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            dict set facts timing 0
            dict set facts kind logic
        } elseif {[get_property $cell is_clock_gate]} {
            dict set facts kind gate
        } elseif {[get_property $cell is_sequential]} {
            dict set facts kind register
            foreach pin [get_lib_pins -quiet */$name/*] {
                if {[get_property $pin is_register_clock]} {
                    dict lappend facts clock_pins [get_name $pin]
                }
            }
        } else {
            dict set facts kind logic
        }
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

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every net reached from a clock port through cells that are neither
# registers nor macros is a clock net, and every cell that it enters is a
# clock-tree cell: buffers, inverters, clock gates and muxes alike. Macros
# end the trace. A register reached at a pin other than its clock is a
# fault, since the clock is then used as data.
proc trace_clocks {roots} {
    set reached {}
    set tree    {}
    set leaf    {}
    set sinks   {}
    set strays  {}
    set queue   [lmap net $roots {list $net ""}]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net driver
        if {[dict exists $reached [$net getId]]} continue
        dict set reached [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst  [$iterm getInst]
            set facts [master_facts [$inst getMaster]]
            set name  [plain_name $inst]
            set kind  [dict get $facts kind]
            if {$driver ne "" && $kind ne "physical"} {
                dict incr sinks $driver
            }
            switch $kind {
                register {
                    if {[[$iterm getMTerm] getName] in [dict get $facts clock_pins]} {
                        dict set leaf $name $driver
                    } else {
                        lappend strays "$name/[[$iterm getMTerm] getName]"
                    }
                }
                macro {}
                physical {}
                default {
                    dict set tree $name 1
                    foreach next [output_nets $inst] {
                        lappend queue [list $next $name]
                    }
                }
            }
        }
    }
    return [dict create nets [dict size $reached] tree $tree leaf $leaf sinks $sinks strays $strays]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
check::guarded power $report {
    if {![file exists $database]} {
        check::verdict power 0 "no database: $database does not exist"
        check::finish $report
    }
    set_thread_count $::env(FLOW_THREADS)
    read_kit_timing typ {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    read_db $database
    set block [ord::get_db_block]

    set roots {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
            lappend roots $net
        }
    }
    if {![llength $roots]} {
        check::verdict power 0 "$level: no clock port in $database"
        check::finish $report
    }
    set clocks [trace_clocks $roots]
    set tree   [dict get $clocks tree]
    set leaf   [dict get $clocks leaf]
    set sinks  [dict get $clocks sinks]

    set handle [open $output w]
    puts $handle [join {instance cell class leaf sinks} \t]
    set counts   {}
    set unknown  {}
    set unclocked {}
    foreach inst [$block getInsts] {
        set name   [plain_name $inst]
        set master [$inst getMaster]
        set facts  [master_facts $master]
        if {![dict get $facts timing]} {
            dict set unknown [$master getName] 1
        }
        set class [dict get $facts kind]
        if {[dict exists $tree $name]} {
            set class clock
        } elseif {$class eq "gate"} {
            set class logic
        }
        set driver "-"
        if {$class eq "register"} {
            if {[dict exists $leaf $name]} {
                set driver [dict get $leaf $name]
                if {$driver eq ""} {
                    set driver "port"
                }
            } else {
                lappend unclocked $name
            }
        }
        set count [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : 0}]
        puts $handle [join [list $name [$master getName] $class $driver $count] \t]
        dict incr counts $class
    }
    close $handle

    check::note "Cells of $level by power class, $database"
    dict for {class count} $counts {
        check::note [format "      %-10s %8d" $class $count]
    }
    check::note [format "      %-10s %8d" "clock nets" [dict get $clocks nets]]
    check::note "      roots: [join [lmap net $roots {$net getName}] {, }]"

    set strays [dict get $clocks strays]
    check::verdict power [expr {![dict size $unknown]}] \
        "[dict size $unknown] masters without a timing view[expr {[dict size $unknown] ? ": [join [dict keys $unknown] {, }]" : ""}]"
    check::verdict power [expr {![llength $strays]}] \
        "[llength $strays] clock nets enter a register other than at its clock[expr {[llength $strays] ? ": [join [lrange $strays 0 9] {, }]" : ""}]"
    check::verdict power [expr {![llength $unclocked]}] \
        "[llength $unclocked] registers not reached from a clock port[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 9] {, }]" : ""}]"
    check::verdict power 1 "$level: [llength [$block getInsts]] cells written to $output"
}
