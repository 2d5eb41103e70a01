# ----------------------------------------------------------------------------
# eco_slacks.tcl
# Worst slack through each net that the release 1.5 ECO touched
# ----------------------------------------------------------------------------

# Runs on one top layout, release 1.4's or the ECO's, with its own final
# parasitics, and writes for each listed net the worst setup and hold slack
# of the paths through it in func mode at each corner. A net that the
# layout lacks (one that the ECO made) is written as absent.
set level    $::env(SLACK_LEVEL)
set nets     $::env(SLACK_NETS)
set out_file $::env(SLACK_OUT)

source flow/$level/setup.tcl

read_db $build_dir/8_final.odb
set ::clock_tree_built 1
set_mode func
define_shift_scenes $corners
set_mode func
read_corner_spefs $build_dir/8_final $corners
read_modes $func_sdc $shift_sdc $corners
set_propagated_clock [all_clocks]

set source [open $nets]
set names [split [string trim [read $source]] \n]
close $source

set target [open $out_file.part w]
puts $target [join {net corner setup_ns hold_ns} \t]
foreach name $names {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    foreach corner $corners {
        if {![llength $net]} {
            puts $target [join [list $name $corner absent absent] \t]
            continue
        }
        set row [list $name $corner]
        foreach side {max min} {
            set paths [find_timing_paths -through $net -path_delay $side -scenes $corner -group_path_count 1]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            lappend row [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
        }
        puts $target [join $row \t]
    }
}
close $target
file rename -force $out_file.part $out_file
