# ----------------------------------------------------------------------------
# report.tcl
# Release 1.5 top timing on the final extraction
# ----------------------------------------------------------------------------

source flow/caerleon_roc_eco/setup.tcl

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

# Register arrivals of each clock, kept for the hand-off notes
set arrivals {}
foreach clock {clk_core clk_adc pclk clk_sys} {
    lappend arrivals $clock [report_clock_arrivals $clock {slow fast} $slot_insertion]
}
set target [open $build_dir/8_final.insertion w]
puts $target $arrivals
close $target
set_mode shift
report_clock_arrivals test_clk {shift_slow shift_fast} $slot_insertion
set_mode func
report_slack_table "caerleon_roc func, extracted" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "caerleon_roc shift, extracted" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
