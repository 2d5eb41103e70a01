# ----------------------------------------------------------------------------
# caerleon_roc.func.sdc
# Top-level constraints, functional mode
# ----------------------------------------------------------------------------

# Functional mode: test_mode low makes every clock mux select its functional
# clock, lets the slot gates follow their enables and the resets act
set_case_analysis 0 [get_ports test_mode]
# and scan_en low gives every flop its functional input.
set_case_analysis 0 [get_ports scan_en]

create_clock -name clk_core -period 7.142  [get_ports clk_core]
create_clock -name clk_adc  -period 48.828 [get_ports clk_adc]
create_clock -name pclk     -period 20.0   [get_ports pclk]
create_clock -name clk_sys  -period 10.0   [get_ports clk_sys]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
source constraints/roc_common.sdc
source /opt/signoff/sdc.tcl

# Scan chains by the clock of their flops: 0 to 26 clk_core, 27 clk_adc,
# 28 pclk, 29 clk_sys. They have no function in this mode and get half of
# the clk_core period outside the block, as a slot port does.
proc scan_ports {direction first last} {
    set names {}
    for {set k $first} {$k <= $last} {incr k} {
        lappend names "scan_$direction\[$k\]"
    }
    get_ports $names
}

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks clk_core]
set core_edge [at_mean_arrival clk_core]

# Result stream, north edge
set_input_delay  {*}$core_edge -max 3.2 [get_ports res_tready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports res_tready]
set_output_delay {*}$core_edge -max 3.2 [get_ports {res_tdata* res_tid* res_tlast res_tvalid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_tdata* res_tid* res_tlast res_tvalid}]

# Scan chains
set_input_delay  {*}$core_edge -max 3.571 [scan_ports in 0 26]
set_input_delay  {*}$core_edge -min 0.0   [scan_ports in 0 26]
set_output_delay {*}$core_edge -max 3.571 [scan_ports out 0 26]
set_output_delay {*}$core_edge -min 0.0   [scan_ports out 0 26]

# Shared core reset
# rst_core_n is asserted asynchronously and reaches only its synchronizer.
# Its wire is bound to one core period, as are the other reset inputs.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# clk_adc
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 1.465 [get_clocks clk_adc]
set_clock_uncertainty -hold  0.05  [get_clocks clk_adc]
set adc_edge [at_mean_arrival clk_adc]

# ADC samples, south edge, timed from clk_adc at the pin because the front
# end sends the clock with the data
set_input_delay -clock clk_adc -max 24.0 [get_ports {adc_i* adc_q*}]
set_input_delay -clock clk_adc -min 2.0  [get_ports {adc_i* adc_q*}]

# Scan chain
set_input_delay  {*}$adc_edge -max 3.571 [scan_ports in 27 27]
set_input_delay  {*}$adc_edge -min 0.0   [scan_ports in 27 27]
set_output_delay {*}$adc_edge -max 3.571 [scan_ports out 27 27]
set_output_delay {*}$adc_edge -min 0.0   [scan_ports out 27 27]

# Sample front reset
# rst_adc_n reaches only its synchronizer and is bound as rst_core_n.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_adc_n]
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports rst_adc_n]

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]
set apb_edge [at_mean_arrival pclk]

# APB slave, north edge
set apb_inputs  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay  {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 9.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan chain
set_input_delay  {*}$apb_edge -max 3.571 [scan_ports in 28 28]
set_input_delay  {*}$apb_edge -min 0.0   [scan_ports in 28 28]
set_output_delay {*}$apb_edge -max 3.571 [scan_ports out 28 28]
set_output_delay {*}$apb_edge -min 0.0   [scan_ports out 28 28]

# APB reset
# presetn reaches only its synchronizer and is bound as rst_core_n.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# clk_sys
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.3  [get_clocks clk_sys]
set_clock_uncertainty -hold  0.05 [get_clocks clk_sys]
set sys_edge [at_mean_arrival clk_sys]

# Through bus, west in and east out
set_input_delay  {*}$sys_edge -max 5.0 [get_ports nav_in_*]
set_input_delay  {*}$sys_edge -min 0.0 [get_ports nav_in_*]
set_output_delay {*}$sys_edge -max 5.0 [get_ports nav_out_*]
set_output_delay {*}$sys_edge -min 0.0 [get_ports nav_out_*]

# Scan chain
set_input_delay  {*}$sys_edge -max 3.571 [scan_ports in 29 29]
set_input_delay  {*}$sys_edge -min 0.0   [scan_ports in 29 29]
set_output_delay {*}$sys_edge -max 3.571 [scan_ports out 29 29]
set_output_delay {*}$sys_edge -min 0.0   [scan_ports out 29 29]

# Through-bus reset
# rst_sys_n reaches only its synchronizer and is bound as rst_core_n.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_sys_n]
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports rst_sys_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The sample crossing and the register bridge pass a toggle through a
# synchronizer and data held steady until the toggle arrives, and each reset
# half passes a synchronized copy of the other side's reset. Every path
# between a pair of these clocks is bound to one core period, the shorter
# period of each pair, so that held data settle before the synchronized
# toggle takes them. Hold does not apply between asynchronous clocks.

# Sample crossing, into the core
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# Sample crossing, the core reset copy into the sample front
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# Register bridge, APB requests into the core
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Register bridge, responses back to the APB side
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
