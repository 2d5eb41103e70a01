# ----------------------------------------------------------------------------
# roc_slot.func.sdc
# Slot partition constraints, functional mode
# ----------------------------------------------------------------------------

# Functional mode: test_mode low lets the reset synchronizer act
set_case_analysis 0 [get_ports test_mode]
# and scan_en low gives every flop its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks clk_core]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
source constraints/roc_common.sdc
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Spine interfaces: each side of the slot boundary gets half the period
set slot_inputs  [get_ports {cfg_* smp_* coef_* ctl_* drn_ready}]
set slot_outputs [get_ports {drn_valid drn_data* drn_last sts_*}]
set_input_delay  {*}$core_edge -max 3.571 $slot_inputs
set_input_delay  {*}$core_edge -min 0.0   $slot_inputs
set_output_delay {*}$core_edge -max 3.571 $slot_outputs
set_output_delay {*}$core_edge -min 0.0   $slot_outputs

# Scan ports: no function in this mode, timed like the spine ports
set_input_delay  {*}$core_edge -max 3.571 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0.0   [get_ports scan_in*]
set_output_delay {*}$core_edge -max 3.571 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0   [get_ports scan_out*]

# Raw slot reset
# rst_n is asserted asynchronously and reaches only the slot's reset
# synchronizer. Its wire is bound to half a period, the slot's share.
set_max_delay 3.571 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release, so the reset input has no hold check.
set_false_path -hold -from [get_ports rst_n]
