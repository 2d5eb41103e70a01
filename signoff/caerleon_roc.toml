# ----------------------------------------------------------------------------
# caerleon_roc.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/caerleon_roc.limits.toml"
design  = "designs/caerleon_roc.json"

[files]
synth = "build/caerleon_roc/1_synth.v"
def   = "build/caerleon_roc/5_place.def"

# Coefficient SRAMs and the hardened slot
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "roc_slot"
lef  = "build/roc_slot/abstract/roc_slot.lef"
lib  = { slow = "build/roc_slot/abstract/roc_slot_slow.lib", typical = "build/roc_slot/abstract/roc_slot_typ.lib", fast = "build/roc_slot/abstract/roc_slot_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/caerleon_roc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/caerleon_roc.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"
