# ----------------------------------------------------------------------------
# check_common.tcl
# Verdicts, arrivals and parasitics for the timing checks
# ----------------------------------------------------------------------------

# These procs live in their own namespace, clear of the flow's procs that a
# level's setup brings in.
namespace eval check {
    variable lines  {}
    variable faults 0

    proc note {text} {
        variable lines
        lappend lines $text
        puts $text
    }

    proc verdict {check ok text} {
        variable faults
        if {$ok} {
            note [format "PASS  %-6s %s" $check $text]
        } else {
            note [format "FAIL  %-6s %s" $check $text]
            incr faults
        }
    }

    # Report file and exit status; every check ends here.
    proc finish {report} {
        variable lines
        variable faults
        file mkdir [file dirname $report]
        set handle [open $report w]
        puts $handle [join $lines \n]
        close $handle
        exit [expr {$faults ? 1 : 0}]
    }

    # Any Tcl error is a failed check, not a crash that passes.
    proc guarded {check report body} {
        if {[catch {uplevel #0 $body} message]} {
            verdict $check 0 "stopped: [lindex [split $message \n] 0]"
        }
        finish $report
    }

    # Arrival of the rising edge of a clock at a pin, midway between early and
    # late, or "" where that edge does not arrive
    proc edge_arrival {pin clock scene} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
        if {[regexp $pattern $text -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
        return ""
    }

    proc spread {values} {
        expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
    }

    proc mean {values} {
        expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
    }

    proc range_text {values} {
        format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }

    # Extracted parasitics of each scene, from files PREFIX_CORNER.spef. Without
    # them the check fails, and the figures that follow rest on placement
    # estimates, or on none where the design has no placement.
    proc read_scene_parasitics {check prefix corners {paths {}}} {
        set missing [lmap corner $corners {
            expr {[file exists ${prefix}_$corner.spef] ? [continue] : "${prefix}_$corner.spef"}
        }]
        if {[llength $missing]} {
            verdict $check 0 "no SPEF: [join $missing {, }]"
            return 0
        }
        # A net that the file names and the design lacks means the two differ.
        utl::teeStringBegin
        foreach scene [sta::scenes] {
            set name [$scene name]
            set corner [regsub {^shift_} $name {}]
            if {$paths eq ""} {
                read_spef -corner $name ${prefix}_$corner.spef
            } else {
                foreach path $paths {
                    read_spef -corner $name -path $path ${prefix}_$corner.spef
                }
            }
        }
        set log [utl::teeStringEnd]
        set strangers [regexp -all -line {there is no (?:net|instance|pin)} $log]
        verdict $check [expr {$strangers == 0}] "parasitics of $prefix: $strangers names not in the design"
        return 1
    }

    # Both modes, func on the corners already defined and shift with a scene
    # for each of them. The constraints are read as sign-off reads them, without
    # the flow's stop on warnings, which an abstract's tied pins raise.
    proc read_check_modes {func_sdc shift_sdc corners} {
        set_mode func
        read_sdc $func_sdc
        set_mode shift
        foreach corner $corners {
            define_scene shift_$corner -mode shift \
                -liberty [lmap lib [get_libs *$corner*] {get_name $lib}]
        }
        read_sdc $shift_sdc
        set_mode func
    }

    # Scenes of a mode: func times the corners, shift a scene for each of them
    proc mode_scenes {mode corners} {
        if {$mode eq "func"} {
            return $corners
        }
        lmap corner $corners {list ${mode}_$corner}
    }

    # A clock tree keeps every sink net within the kit's fanout limit of 8. A
    # register clock pin on a larger net shows that no tree was built.
    proc untreed_sinks {pins} {
        set count 0
        set loads {}
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set name [get_full_name $net]
            if {![dict exists $loads $name]} {
                dict set loads $name [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            }
            if {[dict get $loads $name] > 8} {
                incr count
            }
        }
        return $count
    }
}
