# ----------------------------------------------------------------------------
# route.tcl
# Top global and detailed routing on Metal1 to Metal5
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set_wire_values

# Estimates by the extraction rules and the cut resistances of the
# extraction. The per-length clock wire values underpriced the long nets of
# the gated subtrees, which then arrived up to 0.15 ns late once routed.
dict for {layer ohms} $kit_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
estimate_by_rules $kit_rc_rules
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal1 carries the rails and the cells' pins, and Metal2 reaches every pin,
# so both keep spare tracks for the detailed router. Metal3 to Metal5 carry
# the spine's long buses and the crossings over the slots. Clock nets keep
# off Metal1 and Metal2, where they detoured most in the spine's crowded
# middle.
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build_dir/7_congestion.rpt

estimate_parasitics -global_routing
report_slack_table "caerleon_roc func, global route" func {slow fast}

# Repairs at global route, with the routes of the changed nets updated
# The slow corner's extraction reads more capacitance than the global
# routes, and detailed routes add more on long nets (a drain buffer output
# came to 304 fF of its 300 fF). Slew and load
# therefore keep a tenth and a quarter of each limit in hand, also on the
# buffers that timing repair adds.
global_route -start_incremental
repair_design_test_free $test_held -slew_margin 10 -cap_margin 25
repair_timing -setup -hold -hold_margin 0.1
repair_design_test_free $test_held -slew_margin 10 -cap_margin 25
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repaired.rpt

# Antenna diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
check_supplies

estimate_parasitics -global_routing
foreach clock {clk_core clk_adc pclk clk_sys} {
    report_clock_arrivals $clock {slow fast} $slot_insertion
}
set_mode shift
report_clock_arrivals test_clk {shift_slow shift_fast} $slot_insertion
set_mode func
report_slack_table "caerleon_roc func, repaired at global route" func {slow fast}
report_worst_paths 5 func {slow fast}
report_slack_table "caerleon_roc shift, repaired at global route" shift {shift_slow shift_fast}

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
