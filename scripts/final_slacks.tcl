# ----------------------------------------------------------------------------
# final_slacks.tcl
# Endpoint slacks of a level's layout at each corner
# ----------------------------------------------------------------------------

set level   $::env(SLACK_LEVEL)
set out_dir $::env(SLACK_OUT)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The setup reads its views while it is sourced, so read_liberty is wrapped
# first. Each file of SLACK_LIBERTY is read where the setup reads a file of
# the same name, and the rest of the setup stays as the flow has it. A file
# that replaces nothing stops the run, since the flow's own view would then
# be compared unnoticed.
set replaced_liberty {}
if {[info exists ::env(SLACK_LIBERTY)] && [string trim $::env(SLACK_LIBERTY)] ne ""} {
    foreach file $::env(SLACK_LIBERTY) {
        if {![file readable $file]} {
            error "no Liberty file $file"
        }
        dict set replaced_liberty [file tail $file] $file
    }
}
set read_liberty_files {}
set used_liberty {}

rename read_liberty setup_read_liberty
proc read_liberty {args} {
    global replaced_liberty read_liberty_files used_liberty
    set file [lindex $args end]
    set tail [file tail $file]
    if {[dict exists $replaced_liberty $tail]} {
        set file [dict get $replaced_liberty $tail]
        dict set used_liberty $tail 1
        lset args end $file
    }
    set corner [lindex $args [expr {[lsearch -exact $args -corner] + 1}]]
    dict lappend read_liberty_files $corner $file
    setup_read_liberty {*}$args
}

source flow/$level/setup.tcl

foreach tail [dict keys $replaced_liberty] {
    if {![dict exists $used_liberty $tail]} {
        error "the setup reads no Liberty named $tail"
    }
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
# The final database and its extraction, unless another database or SPEF
# prefix (PREFIX_CORNER.spef) is named
set database [expr {[info exists ::env(SLACK_DB)] ? $::env(SLACK_DB) : "$build_dir/8_final.odb"}]
set parasitics [expr {[info exists ::env(SLACK_PARASITICS)] ? $::env(SLACK_PARASITICS) : "$build_dir/8_final"}]

# The parasitics are read before the constraints, as the sign-off reads
# them, because the port budgets take their reference register from the
# clock arrivals that the constraints find.
read_db $database
set ::clock_tree_built 1
set_mode func
define_shift_scenes $corners
set_mode func

foreach corner $corners {
    if {![file readable ${parasitics}_$corner.spef]} {
        error "no parasitics ${parasitics}_$corner.spef"
    }
}
utl::teeStringBegin
read_corner_spefs $parasitics $corners
set spef_log [utl::teeStringEnd]
# Tied pins of the slot views (STA-3793) are reported while the parasitics
# are read, and are harmless here as in read_constraints.
foreach fault [regexp -all -inline -line {^\[(?:WARNING|ERROR) (?:ORD|STA|ODB)-\d+\].*$} $spef_log] {
    if {![string match {\[WARNING STA-3793\]*} $fault]} {
        error "parasitics $parasitics: $fault"
    }
}
read_modes $func_sdc $shift_sdc $corners
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------
# The worst path to every endpoint on each side, once for each clock that
# captures there, below the views and parasitics that were read. The count
# and end lines let the comparison refuse a cut file.
file mkdir $out_dir
foreach corner $corners {
    foreach mode {func shift} {
        set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
        set_mode $mode
        set file $out_dir/${mode}_$corner.tsv
        set target [open $file.part w]
        puts $target [join [list level $level] \t]
        puts $target [join [list mode $mode $scene] \t]
        foreach liberty [dict get $read_liberty_files $corner] {
            puts $target [join [list liberty $liberty] \t]
        }
        puts $target [join [list spef [file normalize ${parasitics}_$corner.spef]] \t]
        puts $target [join [list database [file normalize $database]] \t]
        foreach side {max min} {
            set count 0
            foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
                    -endpoint_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                if {$slack eq "INF" || $slack eq "-INF"} continue
                puts $target [join [list slack $side [format %.4f $slack] \
                    [get_full_name [get_property $path endpoint]]] \t]
                incr count
            }
            puts $target [join [list count $side $count] \t]
            puts "$level $mode $corner $side: $count paths"
        }
        puts $target end
        close $target
        file rename -force $file.part $file
    }
}
set_mode func
