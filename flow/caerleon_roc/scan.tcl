# ----------------------------------------------------------------------------
# scan.tcl
# Top scan flops and six chains by clock domain
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/3_pdn.odb
read_constraints $func_sdc
set_wire_values

swap_scan_flops scan_en

# A first placement gives the flops the places that order the chains.
# Chains 0 to 23 pass through the slots and are wired in the RTL.
global_placement -density 0.60
set first_chain 24
foreach {clock count} {clk_core 3 clk_adc 1 pclk 1 clk_sys 1} {
    foreach chain [order_chains [scan_flops_of $clock] $count] {
        stitch_chain $chain "scan_in\[$first_chain\]" "scan_out\[$first_chain\]"
        incr first_chain
    }
}
set unstitched [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"
          ? [$inst getName] : [continue]}
}]
if {[llength $unstitched]} {
    utl::error FLW 43 "[llength $unstitched] scan flops on no chain, such as [lindex $unstitched 0]"
}
check_supplies unplaced

write_db  $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
