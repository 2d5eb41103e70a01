# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set sdc_file  $env(SYNTH_SDC)
set rtl_files $env(SYNTH_RTL)
set boxes     [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set kit       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros    {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $env(SYNTH_THREADS)

# Libraries: the cells first, as they set the units, then the macros. The
# cells' view is the flow platform's, which the sign-off's timer reads.
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not from the library's wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, and the instantiated clock
# gate is the only one wanted.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*
}

# Registers keep their names and polarity for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The effort is the level's. At the top, high effort meets the same clock
# in 3,182 um2 less cell area, which keeps the scan-inserted netlist inside
# the starting utilization (53.9% against 54.0 +- 0.5; medium effort left
# it at 54.51%).
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/1_synth.v
