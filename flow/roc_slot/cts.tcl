# ----------------------------------------------------------------------------
# cts.tcl
# Slot clock and reset trees, timing repair
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_db $build_dir/5_place.odb
read_modes $func_sdc $shift_sdc $corners
set_wire_values

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the outside driver and
# load never meet the slot's logic. Constant and clock ports are left out.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# Every slot flop takes the synchronized slot reset, which must reach all of
# them in one clk_core cycle with at most 0.6 ns of release spread. The
# tree grows from the synchronizer, which the scan step placed at the spine
# edge beside rst_n. Placement buffered the net for timing alone, so those
# buffers are removed first; the tree is then built below as a balanced
# tree beside the clock's.
set reset_net [slot_reset_net]
set reset_buffers [repeaters_behind $reset_net]
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}
utl::info FLW 51 "reset root [$reset_net getName]: [llength $reset_buffers] buffers removed, [llength [tree_sinks $reset_net]] pins"

# ----------------------------------------------------------------------------
# Clock and reset trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the leaves of both trees, so the reset
# pins are clustered by eight like the clock pins. The slot's share of the
# clk_core skew is 0.2 ns; the map macros are sinks of the same tree, so
# their clock stays within that of the flops. The same bound holds the
# reset tree's branches well inside the 0.6 ns release spread.
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -max_skew 0.2 \
    -balance_levels
clock_tree_synthesis \
    -clk_nets [list [$reset_net getName]] \
    -sink_clustering_size 8 \
    -max_skew 0.2
hold_tree $reset_net

# The map macros' clock pins stay on the root tree, above the register
# gates, and would lead the registers by the gate's delay.
estimate_parasitics -placement
delay_macro_clocks clk_core slow 0.05 sg13g2_buf_2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
estimate_parasitics -placement

# The map macros' inputs need up to 1.05 ns of hold at slow and 0.40 ns at
# fast; the 0.1 ns margin covers what routing and extraction add there.
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_arrivals clk_core {slow fast}
report_reset_release slot $reset_net {slow fast}
report_slack_table "roc_slot func, clock tree" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "roc_slot shift, clock tree" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout

write_db  $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
