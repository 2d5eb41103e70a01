# ----------------------------------------------------------------------------
# route_slacks.tcl
# Endpoint slacks of a routed level, nominal extraction
# ----------------------------------------------------------------------------

source flow/$::env(SLACK_LEVEL)/setup.tcl

read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set_wire_values
set_propagated_clock [all_clocks]

# As the routed repair of release 1.0 saw it: one extraction with the cut
# resistances of the platform's wire values, unscaled, for every scene
extract_parasitics -ext_model_file $kit_rc_rules -exact -for_timing
report_slack_table "$block_name func, nominal extraction" func {slow fast}
write_endpoint_slacks $::env(SLACK_OUT) func {slow fast}
