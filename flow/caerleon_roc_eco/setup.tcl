# ----------------------------------------------------------------------------
# setup.tcl
# Release 1.5 top: views, constraints and settings of the metal-only ECO
# ----------------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/trees.tcl
source flow/lib/wiring.tcl
source flow/lib/spares.tcl
source flow/caerleon_roc_eco/functions.tcl
source $::env(FLOW_HOOKS)

# The ECO starts from release 1.4's final top as make rebuilds it, with the
# release 1.4 slot inside.
set block_name caerleon_roc
set start_dir  build/caerleon_roc
set build_dir  build/caerleon_roc_eco
set func_sdc   constraints/caerleon_roc.func.sdc
set shift_sdc  constraints/caerleon_roc.shift.sdc
set coef_macro RM_IHPSG13_1P_256x64_c2_bm_bist

set slot_views build/roc_slot/abstract
set slot_block [list roc_slot $slot_views/roc_slot.lef \
    $slot_views/roc_slot_slow.lib $slot_views/roc_slot_fast.lib $slot_views/roc_slot_typ.lib]

set slot_insertion {}
if {[file exists build/roc_slot/8_final.insertion]} {
    set slot_insertion [string trim [read [set source [open build/roc_slot/8_final.insertion]]]]
    close $source
}

set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]

set_thread_count $::env(FLOW_THREADS)
read_kit_timing $corners [list $coef_macro] [list $slot_block]
