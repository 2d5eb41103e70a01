# ----------------------------------------------------------------------------
# setup.tcl
# Top-level views, constraints and flow settings
# ----------------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/trees.tcl
source flow/lib/wiring.tcl
source flow/lib/eco.tcl
source flow/lib/spares.tcl
source $::env(FLOW_HOOKS)

set block_name caerleon_roc
set build_dir  build/caerleon_roc
set func_sdc   constraints/caerleon_roc.func.sdc
set shift_sdc  constraints/caerleon_roc.shift.sdc
set coef_macro RM_IHPSG13_1P_256x64_c2_bm_bist

# Test ports as each mode's constraints hold them
set test_held {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}

# The slot comes as its placed abstract, one timing view for each corner
set slot_views build/roc_slot/abstract
set slot_block [list roc_slot $slot_views/roc_slot.lef \
    $slot_views/roc_slot_slow.lib $slot_views/roc_slot_fast.lib $slot_views/roc_slot_typ.lib]

# The slot's own clk_core insertion, measured on its extracted layout
set slot_insertion {}
if {[file exists build/roc_slot/8_final.insertion]} {
    set slot_insertion [string trim [read [set source [open build/roc_slot/8_final.insertion]]]]
    close $source
}

# Both corners, unless a step asks for one
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]

# The spare clock leaf driver is the master that the tree builder gives
# most of this level's leaves.
set spare_leaf sg13g2_inv_4

set_thread_count $::env(FLOW_THREADS)
read_kit_timing $corners [list $coef_macro] [list $slot_block]

# Cells the flow must not pick: clock gates, muxes and scan flops come only
# from the RTL and the scan step, and probe-like cells carry metal on every
# layer.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*
}
