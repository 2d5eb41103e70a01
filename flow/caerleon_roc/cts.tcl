# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trees and timing repair
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/5_place.odb
read_modes $func_sdc $shift_sdc $corners
set_wire_values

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
