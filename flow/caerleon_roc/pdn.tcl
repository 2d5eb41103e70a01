# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid from Metal1 to TopMetal2
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/2_floorplan.odb
read_constraints $func_sdc

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails and upright TopMetal1 straps over the spine and stubs, and
# TopMetal2 straps across the whole die, which are the block's supply pins.
# TopMetal2 lines stay at 4 um, under the 5 um at which the kit asks for
# wider spacing along long runs.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 3.2 -pitch 60.0 -offset 15.0
add_pdn_stripe  -grid core_grid -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------
# Each slot's TopMetal1 straps are its supply pins; the TopMetal2 straps
# that pass over it join them.
define_pdn_grid -name slot_grid -macro -cells roc_slot -voltage_domains CORE
add_pdn_connect -grid slot_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Coefficient SRAMs
# ----------------------------------------------------------------------------
# Their supply pins run upright on Metal4 (VDD! low, VDDARRAY! above it,
# VSS! the whole height). Metal5 straps, 2 um wide every 10 um so the through
# bus crosses between them, join the pins to TopMetal1 straps over the SRAM.
define_pdn_grid -name coef_grid -macro -cells $coef_macro -voltage_domains CORE -halo 2.0
add_pdn_stripe  -grid coef_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_stripe  -grid coef_grid -layer TopMetal1 -width 3.2 -pitch 60.0 -offset 15.0
add_pdn_connect -grid coef_grid -layers {Metal4 Metal5}
add_pdn_connect -grid coef_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid coef_grid -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Lanes of groups along the spine and the stubs: one in the short row
# column at each end of the spine, three in the rows under each coefficient
# SRAM's keep-out, eight across the middle of the spine, whose fences they
# leave clear, and three up each stub. Every row site then lies within
# 141 um of a group. The spare flops are sinks of clk_core behind its test
# mux and ahead of every clock gate, as the top's ungated registers are.
set coef_halo 40.0
lassign [spare_row_box] rows_x0 rows_y0 rows_x1 rows_y1
lassign [spare_inst_box u_slot0] - spine_top stub_left -
lassign [spare_inst_box u_slot3] stub_right - - spine_bottom
lassign [spare_inst_box u_coef0.u_macro] coef0_x0 coef0_y0 coef0_x1 -
lassign [spare_inst_box u_coef1.u_macro] coef1_x0 coef1_y0 coef1_x1 -
set middle_x0 [expr {$coef0_x1 + $coef_halo}]
set middle_x1 [expr {$coef1_x0 - $coef_halo}]
place_spare_groups [concat \
    [spare_lane $rows_x0    $spine_bottom $coef0_x0   $spine_top 1] \
    [spare_lane $coef0_x0   $spine_bottom $middle_x0  [expr {$coef0_y0 - $coef_halo}] 3] \
    [spare_lane $middle_x0  $spine_bottom $middle_x1  $spine_top 8] \
    [spare_lane $middle_x1  $spine_bottom $coef1_x1   [expr {$coef1_y0 - $coef_halo}] 3] \
    [spare_lane $coef1_x1   $spine_bottom $rows_x1    $spine_top 1] \
    [spare_lane $stub_left  $spine_top    $stub_right $rows_y1 3] \
    [spare_lane $stub_left  $rows_y0      $stub_right $spine_bottom 3]] \
    [[[[ord::get_db_block] findInst u_clk_rst.u_clk_core_mux.u_mux] findITerm X] getNet]
write_spare_report $build_dir/spares.rpt $block_name

check_supplies unplaced

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
