# ----------------------------------------------------------------------------
# roc_common.sdc
# Derates, loads and limits shared by every mode
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Output load
set_load 0.010 [all_outputs]

# Design rules
set_max_fanout 8 [current_design]
