# ----------------------------------------------------------------------------
# abstract.tcl
# Routed slot LEF and timing view for one corner
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_db $build_dir/8_final.odb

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
read_spef -corner $corner $build_dir/8_final_$corner.spef
read_constraints $view_sdc
set_propagated_clock [all_clocks]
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
    # The routing stage kept the slot's wires out of the strip by
    # obstructions there, which are no metal and leave the view.
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] yMax] <= [$die yMin] + $strip} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [expr {[$die yMin] + $strip}] [$die xMax] [$die yMax]
    }

    # The antenna areas of the ports come from the view with every wire
    set antenna_lef $abstract_dir/roc_slot.antenna.lef
    write_abstract_lef -bloat_factor 1 $antenna_lef

    # A port net's own wires in the strip join its pin in the view, unless
    # the net has several ports, whose pins must stay apart. Written
    # as obstructions they would stand against the top's wire on that pin,
    # whose router then sees a spacing fault with metal of the same net.
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getBTerms]] > 1} continue
        set bpin [lindex [$bterm getBPins] 0]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set box [$shape getBox]
            if {[$box yMin] >= [$die yMin] + $strip} continue
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] \
                [expr {min([$box yMax], [$die yMin] + $strip)}]
        }
        odb::dbWire_destroy [$net getWire]
    }
    set pins_lef $abstract_dir/roc_slot.pins.lef
    write_abstract_lef -bloat_factor 1 $pins_lef

    # Antenna lines of each pin from the first view, into the second
    set source [open $antenna_lef]
    set pin ""
    set antenna {}
    foreach line [split [read $source] \n] {
        if {[regexp {^  PIN (\S+)} $line -> pin]} continue
        if {$pin ne "" && [string match "    ANTENNA*" $line]} {
            dict lappend antenna $pin $line
        }
    }
    close $source
    set source [open $pins_lef]
    set target [open $abstract_dir/roc_slot.lef w]
    foreach line [split [string trimright [read $source] \n] \n] {
        puts $target $line
        if {[regexp {^  PIN (\S+)} $line -> pin]} continue
        if {[string match "    USE *" $line] && [dict exists $antenna $pin]} {
            puts $target [join [dict get $antenna $pin] \n]
        }
    }
    close $source
    close $target
    file delete $antenna_lef $pins_lef
}
