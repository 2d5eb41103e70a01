# ----------------------------------------------------------------------------
# route.tcl
# Incremental routes of the nets the ECO touched
# ----------------------------------------------------------------------------

source flow/roc_slot_eco/setup.tcl

read_db $build_dir/5_scan.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set_wire_values
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [read_start_states $build_dir/start_cells.txt]

# Layers and adjustments of the frozen routing step. Metal5 and TopMetal1
# carry the grid alone and stay as they are.
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
# Every net with a new cell or a pin that moved to or from it loses its
# wire and is routed again; all other wires stay.
set changes [eco_changes $start]
set touched [lmap name [dict get $changes nets] {
    set net [$block findNet $name]
    expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
}]
utl::info FLW 103 [format "%d cells added, %d removed, %d moved, %d resized; %d nets to route" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes moved]] [llength [dict get $changes resized]] [llength $touched]]

global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/6_congestion.rpt

detailed_route -output_drc $build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas of the new routes get diodes, and their nets are routed again
if {[repair_antennas sg13g2_antennanp -ratio_margin 10] > 0} {
    detailed_route -output_drc $build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1
}
reroute_loops $build_dir/6_route_drc.rpt
check_antennas
report_wiring_faults

set changes [eco_changes $start]
if {[llength [dict get $changes moved]]} {
    utl::error FLW 104 "[llength [dict get $changes moved]] start cells moved, such as [lindex [dict get $changes moved] 0]"
}

write_db  $build_dir/6_route.odb
write_def $build_dir/6_route.def
