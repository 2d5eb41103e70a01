# ----------------------------------------------------------------------------
# finish.tcl
# Slot fill and final database
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners

# ----------------------------------------------------------------------------
# Wiring and fill
# ----------------------------------------------------------------------------
# Loops of wire left by the router are opened. Fill uses the plain filler
# cells alone, because the kit's decap cells break the Metal1 spacing rule.
open_wiring_loops
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
check_antennas
report_wiring_faults
detailed_route -check_only -output_drc $build_dir/8_final_drc.rpt

# The router's patches are lost in extraction, so the database is written
# first.
write_db      $build_dir/8_final.odb
write_def     $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_sdc -mode func  $build_dir/8_final.func.sdc
write_sdc -mode shift $build_dir/8_final.shift.sdc
