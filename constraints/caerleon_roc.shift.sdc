# ----------------------------------------------------------------------------
# caerleon_roc.shift.sdc
# Top-level constraints, scan shift mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode makes every clock mux select test_clk, opens the
# slot gates and holds every domain out of reset
set_case_analysis 1 [get_ports test_mode]
# and scan_en gives every flop its scan input.
set_case_analysis 1 [get_ports scan_en]

create_clock -name test_clk -period 40.0 [get_ports test_clk]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
source constraints/roc_common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# test_clk
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 1.2  [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]
set test_edge [at_mean_arrival test_clk]

# Scan chains: a quarter of the period outside the block on each side
set_input_delay  {*}$test_edge -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$test_edge -min 0.0  [get_ports scan_in*]
set_output_delay {*}$test_edge -max 10.0 [get_ports scan_out*]
set_output_delay {*}$test_edge -min 0.0  [get_ports scan_out*]

# Functional ports, whose registers still load while shifting, on the same
# budget as the chains
set data_inputs [get_ports {adc_i* adc_q* apb_addr* apb_sel apb_enable apb_write apb_wdata*
    res_tready nav_in_*}]
set data_outputs [get_ports {apb_rdata* apb_ready apb_slverr res_tdata* res_tid* res_tlast
    res_tvalid nav_out_*}]
set_input_delay  {*}$test_edge -max 10.0 $data_inputs
set_input_delay  {*}$test_edge -min 0.0  $data_inputs
set_output_delay {*}$test_edge -max 10.0 $data_outputs
set_output_delay {*}$test_edge -min 0.0  $data_outputs

# Reset inputs
# test_mode holds the clear of every reset synchronizer's own flops off as
# well, so in shift mode rst_core_n, rst_adc_n, presetn and rst_sys_n reach
# no register and take no constraint.
