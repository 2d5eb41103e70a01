# ----------------------------------------------------------------------------
# finish.tcl
# Top's final layout against the ECO slot's views
# ----------------------------------------------------------------------------

source flow/caerleon_roc_eco/setup.tcl

# The top keeps release 1.2's database. Read with the ECO slot's abstract
# and timing views, it is written again as the ECO's own final layout, which
# the sign-off compares with release 1.2's.
read_db $start_dir/8_final.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners

check_placement
check_supplies

write_db      $build_dir/8_final.odb
write_def     $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_sdc -mode func  $build_dir/8_final.func.sdc
write_sdc -mode shift $build_dir/8_final.shift.sdc
