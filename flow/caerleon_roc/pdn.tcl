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
check_supplies unplaced

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
