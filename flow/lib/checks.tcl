# ----------------------------------------------------------------------------
# checks.tcl
# Flow checks that stop a stage on a fault
# ----------------------------------------------------------------------------

# Constraints: any warning while reading, such as a name that matches nothing,
# stops the stage. The note on pins of a block's timing view that are tied
# (each slot's number) comes with the first timing update, which a reference
# pin brings into the read, and is no fault of the constraints.
proc read_constraints {sdc {mode ""}} {
    utl::teeStringBegin
    if {$mode eq ""} {
        read_sdc $sdc
    } else {
        read_sdc -mode $mode $sdc
    }
    set log [utl::teeStringEnd]
    set faults [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $log]
    set faults [lsearch -all -inline -not $faults {\[WARNING STA-3793\]*}]
    if {[llength $faults]} {
        utl::error FLW 1 "$sdc: [join $faults {; }]"
    }
}

# Every endpoint timed, every register clocked, no loop. An input port that
# drives nothing is listed as an unconstrained endpoint once its delay has a
# reference pin, and is left out here.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set unused {}
    foreach port [all_inputs] {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend unused [get_full_name $port]
        }
    }
    set listed [regexp -all -inline -line {^  \S+$} $log]
    set open [lmap name $listed {
        expr {[string trim $name] in $unused ? [continue] : [string trim $name]}
    }]
    if {[llength $listed] && ![llength $open]} {
        regsub -all -line {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $log {} log
        utl::info FLW 10 "inputs that drive nothing: [join $unused {, }]"
    }
    set faults [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} $log]
    if {[llength $faults]} {
        utl::error FLW 2 "timing setup: [join $faults {; }]"
    }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, and
# clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            utl::warn FLW 3 "macro $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 4 "macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            utl::warn FLW 5 "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::warn FLW 6 "macro $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name $box]
    }
    if {$faults} {
        utl::error FLW 7 "$faults macro placement faults"
    }
}

# Supplies: every supply pin on its net, and each net one connected grid. Until
# the cells are legal, only the grid itself is checked.
proc check_supplies {{stage ""}} {
    global_connect
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                utl::warn FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr faults
            }
        }
    }
    if {$faults} {
        utl::error FLW 9 "$faults supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {$stage eq "unplaced"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}

# Both modes in one session: func with the corners of read_kit_timing, and
# shift with a scene for each of them. Commands stay in func. A second call
# reads the constraints again, as after the clock tree.
proc read_modes {func_sdc shift_sdc corners} {
    set_mode func
    read_constraints $func_sdc
    check_constrained
    define_shift_scenes $corners
    read_constraints $shift_sdc
    check_constrained
    set_mode func
}

# The shift mode's scenes alone, so that parasitics can be read into them
# before the constraints. Leaves the session in shift.
proc define_shift_scenes {corners} {
    set_mode shift
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach corner $corners {
        if {"shift_$corner" in $scenes} continue
        define_scene shift_$corner -mode shift \
            -liberty [lmap lib [get_libs *$corner*] {get_name $lib}]
    }
}

# Slew and load repair with the test ports free. scan_en and test_mode are
# held by case analysis in every mode, which leaves their nets without a
# driver slew, yet they switch on the tester and the sign-off holds their
# nets to the limits. held gives each mode's values, restored afterwards.
# Leaves the session in func.
proc repair_design_test_free {held args} {
    dict for {mode values} $held {
        set_mode $mode
        dict for {port value} $values {
            unset_case_analysis [get_ports $port]
        }
    }
    set_mode func
    repair_design {*}$args
    dict for {mode values} $held {
        set_mode $mode
        dict for {port value} $values {
            set_case_analysis $value [get_ports $port]
        }
    }
    set_mode func
}
