# ----------------------------------------------------------------------------
# place.tcl
# Top timing-driven placement at the slow corner
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/4_scan.odb
read_modes $func_sdc $shift_sdc $corners
set_wire_values

# The target density lies well above the 54% start. At 0.60 the placer spread
# the spine's logic evenly into both stubs and split a status counter of
# slot 2 between the south stub and the spine, over wires of 0.11 pF.
global_placement -timing_driven -density 0.70

# Tied pins
# Synthesis leaves a few tie cells, each holding the SRAMs' bit masks and
# the reset pins of registers without reset across the die, where repair
# could only buffer them into slow trees. Each tied pin gets a tie cell of
# its own beside it instead.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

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
report_slack_table "caerleon_roc func, placed" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "caerleon_roc shift, placed" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout

write_db      $build_dir/5_place.odb
write_def     $build_dir/5_place.def
write_verilog $build_dir/5_place.v
