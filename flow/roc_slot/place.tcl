# ----------------------------------------------------------------------------
# place.tcl
# Slot timing-driven placement at the slow corner
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_db $build_dir/4_scan.odb
read_modes $func_sdc $shift_sdc $corners
set_wire_values

global_placement -timing_driven -density 0.60
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Legalizing and improving move cells, so slew and load are repaired once
# more at their places, with a tenth of each limit kept for the last moves.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_table "roc_slot func, placed" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "roc_slot shift, placed" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout

write_db      $build_dir/5_place.odb
write_def     $build_dir/5_place.def
write_verilog $build_dir/5_place.v
