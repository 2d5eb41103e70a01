# ----------------------------------------------------------------------------
# report.tcl
# Slot timing on the final extraction
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

# The parasitics are read before the constraints, as the sign-off reads
# them, because the port budgets take their reference register from the
# clock arrivals that the constraints find.
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
set_mode func
define_shift_scenes $corners
set_mode func
read_corner_spefs $build_dir/8_final $corners
read_modes $func_sdc $shift_sdc $corners
set_propagated_clock [all_clocks]

# The slot's own insertion, which the top adds to the arrival at each clk pin
set insertion [report_clock_arrivals clk_core {slow fast}]
set target [open $build_dir/8_final.insertion w]
puts $target [list roc_slot $insertion]
close $target
report_reset_release slot [slot_reset_net] {slow fast}
report_slack_table "roc_slot func, extracted" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "roc_slot shift, extracted" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
