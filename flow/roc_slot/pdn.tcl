# ----------------------------------------------------------------------------
# pdn.tcl
# Slot power grid on Metal1, Metal5 and TopMetal1
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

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
# Metal1 rails on the rows and upright TopMetal1 straps, which are the slot's
# supply pins; the top joins them from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 3.2 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Map macros
# ----------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4 (VDD! in the lower third,
# VDDARRAY! above it, VSS! the whole height). Metal5 straps every 10 um cross
# both parts and carry them up to TopMetal1.
define_pdn_grid -name map_grid -macro -cells $map_macro -voltage_domains CORE -halo 2.0
add_pdn_stripe  -grid map_grid -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid map_grid -layers {Metal4 Metal5}
add_pdn_connect -grid map_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Two lanes of eight groups over the rows, so that every row site lies
# within 140 um of a group. The spare flops are sinks of the ungated clock,
# the clk port's own net.
lassign [spare_row_box] rows_x0 rows_y0 rows_x1 rows_y1
set rows_middle [expr {($rows_y0 + $rows_y1) / 2}]
place_spare_groups [concat \
    [spare_lane $rows_x0 $rows_y0 $rows_x1 $rows_middle 8] \
    [spare_lane $rows_x0 $rows_middle $rows_x1 $rows_y1 8]] \
    [[[ord::get_db_block] findBTerm clk] getNet]
write_spare_report $build_dir/spares.rpt $block_name

check_supplies unplaced

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
