# ----------------------------------------------------------------------------
# scan.tcl
# Slot scan flops and six chains by location
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_db $build_dir/3_pdn.odb
read_constraints $func_sdc
set_wire_values

swap_scan_flops scan_en

# The reset synchronizer stands at the spine edge beside rst_n
place_slot_reset_cells rst_n

# A first placement gives the flops the places that order the chains
global_placement -density 0.60
set chains [order_chains [scan_flops_of clk_core] 6]
for {set k 0} {$k < 6} {incr k} {
    stitch_chain [lindex $chains $k] "scan_in\[$k\]" "scan_out\[$k\]"
}
check_supplies unplaced

write_db  $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
