# ----------------------------------------------------------------------------
# abstract.tcl
# Slot LEF and timing view for one corner
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_db $build_dir/5_place.odb

# The views are written from constraints without the input drivers, which
# the top's own cells replace.
set corner       [lindex $corners 0]
set abstract_dir $build_dir/abstract
set view_sdc     $abstract_dir/roc_slot.view.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
read_constraints $view_sdc

set_wire_values
estimate_parasitics -placement
write_timing_model -corner $corner -library_name roc_slot_$corner \
    $abstract_dir/roc_slot_$corner.lib

# The slot routes its signals on Metal1 to Metal4, so the top sees those
# layers blocked over the whole slot but for the strip that holds the ports.
# Metal5 is blocked only where the grid has shapes, which stay apart so that
# the top can cross on the tracks between them.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set strip [ord::microns_to_dbu 1.5]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [expr {[$die yMin] + $strip}] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_factor 1 $abstract_dir/roc_slot.lef
}
