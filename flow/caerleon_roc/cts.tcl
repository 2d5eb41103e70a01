# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trees and timing repair
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/5_place.odb
read_modes $func_sdc $shift_sdc $corners
set_wire_values

# Estimates by the extraction rules and the cut resistances of the
# extraction. The per-length clock wire values underpriced the long nets of
# the gated subtrees, which then arrived up to 0.15 ns late once routed.
dict for {layer ohms} $kit_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
estimate_by_rules $kit_rc_rules

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the outside driver and
# load never meet the block's logic. Constant and clock ports are left out.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# One tree for each functional clock from its mux. The slots are sinks of
# clk_core with the insertion of their own trees from their timing views,
# so the top's clk_core registers are delayed to meet the slots' registers.
# The top's share of the clk_core skew is 0.2 ns.
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -max_skew 0.2

# The coefficient SRAMs' clock pins hang from the root tree above the
# register gates. Their lead over the top's registers' mean is held within
# the 0.1 ns share of the clk_core skew, with margin for routing.
estimate_parasitics -placement
set top_registers {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend top_registers $pin
    }
}
set coef_clock_pins [lmap pin [macro_clock_pins] {
    expr {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]
delay_macro_clocks clk_core slow 0.05 sg13g2_buf_2 $top_registers $coef_clock_pins

# The tree builder leaves the shallow domains' registers 0.15 to 0.2 ns
# ahead of the core's in shift mode at the slow corner, where the core
# tree also grows most once routed. Their test clock inputs are delayed
# to the core's mean.
align_test_clock clk_core {
    {u_clk_rst.u_clk_adc_mux.u_mux A1 clk_adc}
    {u_clk_rst.u_pclk_mux.u_mux    A1 pclk}
    {u_clk_rst.u_clk_sys_mux.u_mux A1 clk_sys}
} shift_slow 0.05 sg13g2_buf_2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
estimate_parasitics -placement

# The coefficient SRAMs' inputs need up to 1.05 ns of hold at slow and
# 0.40 ns at fast; the 0.1 ns margin covers what routing adds there.
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach clock {clk_core clk_adc pclk clk_sys} {
    report_clock_arrivals $clock {slow fast} $slot_insertion
}
set_mode shift
report_clock_arrivals test_clk {shift_slow shift_fast} $slot_insertion
set_mode func
report_slack_table "caerleon_roc func, clock tree" func {slow fast}
report_worst_paths 5 func {slow fast}
report_slack_table "caerleon_roc shift, clock tree" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout

write_db  $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
