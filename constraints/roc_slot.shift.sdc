# ----------------------------------------------------------------------------
# roc_slot.shift.sdc
# Slot partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode holds the slot's flops out of reset
set_case_analysis 1 [get_ports test_mode]
# and scan_en gives every flop its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# test_clk
# ----------------------------------------------------------------------------
create_clock -name test_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2  [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
source constraints/roc_common.sdc
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival test_clk]

# Scan chains: half the period on each side, as for every slot port
set_input_delay  {*}$test_edge -max 20.0 [get_ports scan_in*]
set_input_delay  {*}$test_edge -min 0.0  [get_ports scan_in*]
set_output_delay {*}$test_edge -max 20.0 [get_ports scan_out*]
set_output_delay {*}$test_edge -min 0.0  [get_ports scan_out*]

# Spine interfaces, which still load their port registers while shifting
set slot_inputs  [get_ports {cfg_* smp_* coef_* ctl_* drn_ready}]
set slot_outputs [get_ports {drn_valid drn_data* drn_last sts_*}]
set_input_delay  {*}$test_edge -max 20.0 $slot_inputs
set_input_delay  {*}$test_edge -min 0.0  $slot_inputs
set_output_delay {*}$test_edge -max 20.0 $slot_outputs
set_output_delay {*}$test_edge -min 0.0  $slot_outputs

# Raw slot reset
# test_mode holds the clear of the reset synchronizer's own flops off as
# well, so in shift mode rst_n reaches no register and takes no constraint.
