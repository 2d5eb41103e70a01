# ----------------------------------------------------------------------------
# setup.tcl
# Slot partition views, constraints and flow settings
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

set block_name roc_slot
set build_dir  build/roc_slot
set func_sdc   constraints/roc_slot.func.sdc
set shift_sdc  constraints/roc_slot.shift.sdc
set map_macro  RM_IHPSG13_2P_256x32_c2_bm_bist

# Both corners, unless a step asks for one
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]

# The spare clock leaf driver is the master that the tree builder gives
# most of this level's leaves.
set spare_leaf sg13g2_buf_4

set_thread_count $::env(FLOW_THREADS)
read_kit_timing $corners [list $map_macro]

# Cells the flow must not pick: clock gates and scan flops come only from the
# RTL and the scan step, and probe-like cells carry metal on every layer.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*
}
