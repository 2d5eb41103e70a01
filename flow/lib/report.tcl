# ----------------------------------------------------------------------------
# report.tcl
# Timing summaries, worst paths and endpoint slacks
# ----------------------------------------------------------------------------

# Worst and total negative setup slack and worst hold slack of each path
# group of one mode in the scenes given, one line each
proc report_slack_table {title mode scenes} {
    set_mode $mode
    puts "$title"
    puts [format "  %-24s %10s %10s %10s %8s" group wns_ns tns_ns hold_ns failing]
    foreach group [sta::path_group_names] {
        set late [find_timing_paths -path_group [list $group] -path_delay max -scenes $scenes \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set early [find_timing_paths -path_group [list $group] -path_delay min -scenes $scenes \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $late] && ![llength $early]} continue
        set wns  [if {[llength $late]} {format %.3f [get_property [lindex $late 0] slack]} {list -}]
        set hold [if {[llength $early]} {format %.3f [get_property [lindex $early 0] slack]} {list -}]
        set tns 0.0
        set failing 0
        foreach path $late {
            set slack [get_property $path slack]
            if {$slack >= 0} break
            set tns [expr {$tns + $slack}]
            incr failing
        }
        puts [format "  %-24s %10s %10.3f %10s %8d" $group $wns $tns $hold $failing]
    }
}

# Logic depth of a path: cells between its start and end
proc path_depth {path} {
    set cells {}
    foreach pin [get_property $path points] {
        set pin [get_property $pin pin]
        if {[get_property $pin is_port]} continue
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $inst} {
            lappend cells $inst
        }
    }
    expr {max(0, [llength $cells] - 2)}
}

proc report_worst_paths {count mode scenes} {
    set_mode $mode
    foreach group [sta::path_group_names] {
        set paths [find_timing_paths -path_group [list $group] -path_delay max -scenes $scenes \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            puts [format "  %-12s %8.3f  depth %3d  %s -> %s" $group [get_property $path slack] \
                [path_depth $path] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Slack of every endpoint of one mode, one line for each side and scene:
# max or min, scene, slack in ns, endpoint pin
proc write_endpoint_slacks {file mode scenes} {
    set_mode $mode
    set target [open $file w]
    foreach scene $scenes {
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
                    -endpoint_path_count 1 -sort_by_slack] {
                puts $target [join [list $side $scene [format %.4f [get_property $path slack]] \
                    [get_full_name [get_property $path endpoint]]] \t]
            }
        }
    }
    close $target
}
