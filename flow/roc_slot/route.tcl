# ----------------------------------------------------------------------------
# route.tcl
# Slot global and detailed routing on Metal1 to Metal4
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set_wire_values
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port strip
# ----------------------------------------------------------------------------
# The 1.5 um along the spine edge belong to the top's wires into the ports.
# The slot keeps Metal1 to Metal3 out of them and reaches each Metal4 pin
# only straight down its own column, so that no slot metal lies beside the
# top's wires there.
set block [ord::get_db_block]
set die   [$block getDieArea]
set strip [ord::microns_to_dbu 1.5]
set space [ord::microns_to_dbu 0.21]
foreach layer {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $strip}]
}
set columns {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend columns [list [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}]]
        }
    }
}
set x [$die xMin]
foreach column [lsort -integer -index 0 $columns] {
    lassign $column left right
    if {$left > $x} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
            $x [$die yMin] $left [expr {[$die yMin] + $strip}]
    }
    set x [expr {max($x, $right)}]
}
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
    $x [$die yMin] [$die xMax] [expr {[$die yMin] + $strip}]

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------
# The top's wire into a slot input can be long, and at the layer where it
# joins the pin no diode of the top may be on it yet. Each input therefore
# gets a diode of its own beside its pin, which the view states as the
# pin's diffusion area.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![llength [$net getITerms]]} continue
    set cell [odb::dbInst_create $block $diode [regsub -all {[][]} "[$bterm getName]_diode" _]]
    [$cell findITerm A] connect $net
    set box [$bterm getBBox]
    $cell setLocation [$box xMin] [expr {[$die yMin] + [ord::microns_to_dbu 4.0]}]
    $cell setPlacementStatus PLACED
    incr diodes
}
utl::info FLW 53 "$diodes diodes at the inputs"
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal1 carries the rails and the cells' pins, and Metal2 reaches every pin,
# so both keep spare tracks for the detailed router. Metal3 and Metal4 are
# the long-haul layers.
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_report_file $build_dir/7_congestion.rpt

estimate_parasitics -global_routing
report_slack_table "roc_slot func, global route" func {slow fast}

# Repairs at global route, with the routes of the changed nets updated
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repaired.rpt

# Antenna diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
check_supplies

estimate_parasitics -global_routing
report_clock_arrivals clk_core {slow fast}
report_reset_release slot [slot_reset_net] {slow fast}
report_slack_table "roc_slot func, repaired at global route" func {slow fast}
report_worst_paths 5 func {slow fast}
report_slack_table "roc_slot shift, repaired at global route" shift {shift_slow shift_fast}

write_db  $build_dir/7_groute.odb
write_def $build_dir/7_groute.def

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas that the global routes did not foretell get diodes on the
# detailed routes, and the nets they touch are routed again.
if {[repair_antennas sg13g2_antennanp -ratio_margin 10] > 0} {
    detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
}
reroute_loops $build_dir/7_route_drc.rpt
check_antennas
report_wiring_faults

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def
