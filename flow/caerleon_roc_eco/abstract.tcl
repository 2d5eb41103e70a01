# ----------------------------------------------------------------------------
# abstract.tcl
# Release 1.5 top LEF and timing view for one corner
# ----------------------------------------------------------------------------

source flow/caerleon_roc_eco/setup.tcl

read_db $build_dir/8_final.odb

# The views are written from constraints without the input drivers, which
# the chip's own cells replace.
set corner       [lindex $corners 0]
set abstract_dir $build_dir/abstract
set view_sdc     $abstract_dir/caerleon_roc.view.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
read_spef -corner $corner $build_dir/8_final_$corner.spef
read_constraints $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name caerleon_roc_$corner \
    $abstract_dir/caerleon_roc_$corner.lib

# Every layer that the block uses is blocked over the whole die but for its
# pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/caerleon_roc.lef
}
