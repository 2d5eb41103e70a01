# ----------------------------------------------------------------------------
# roc_slot_eco.toml
# Sign-off configuration of the slot saturation-flag ECO
# ----------------------------------------------------------------------------

include = "signoff/roc_slot_eco.limits.toml"
design  = "designs/roc_slot_eco.json"

[files]
synth = "build/roc_slot_eco/1_synth.v"
def   = "build/roc_slot_eco/8_final.def"
gds   = "build/roc_slot_eco/8_final.gds"

# Map macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The slot is tested inside the whole top by its testbench, which needs the
# coefficient SRAMs' model too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Slot ports
# Each side of the slot boundary gets half of the clk_core period in func
# mode. In shift mode the test clock's period is shared the same way.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Raw slot reset
# rst_n is asserted asynchronously and released through the slot's own
# two-flop synchronizer, which is all that it reaches.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes  = ["func"]
reason = "raw slot reset from the top, released by the slot's synchronizer"

# Slot bench at the partition's own ports
[[extra_bench]]
top       = "roc_slot_tb"
files     = ["build/eco/tb/roc_ref_pkg.sv", "build/eco/tb/roc_tb_pkg.sv", "build/eco/tb/roc_slot_tb.sv"]
plusargs  = ["+seed=1", "+seed=2"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/roc_slot.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roc_slot.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# ----------------------------------------------------------------------------
# Release 1.2 layout kept by the ECO
# ----------------------------------------------------------------------------
# The grid on Metal5 and TopMetal1, with the vias that reach it, stays as it
# is. Signal routing ends at Metal4.
#
# The eight flops of the flag are new sinks of the existing clock nets, and
# each held copy has a leaf driver of its own on its entry gate's tree,
# because every leaf there already drives eight flops. The clock-tree
# comparison lists both as added. Filler cells are taken out and put back
# around the new cells, but the comparison of placement counts only cells
# with signal pins, so they are not listed: an entry that matches no change
# fails the check.
[frozen]
start  = "build/roc_slot/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["u_map.saturated*", "u_direct.saturated*", "u_direct.held_saturated*",
          "eco_sat_u_direct_held_saturated_*_clock_leaf"]
reason = "new sinks and leaf drivers of the clock trees: four bank flags on clk, the direct flag on the step clock, and its three held copies on new leaves of the entry clocks"

# ----------------------------------------------------------------------------
# ECO size and timing
# ----------------------------------------------------------------------------
# The patch joined to the frozen netlist is 41 cells: the eight flops and
# 33 gates, of which six tap the adders' saturation selects. Three leaf
# drivers for the held copies and at most 20 buffers of the ECO's repair
# on the flag paths come on top.
[[goal]]
figure = "cells_added"
max    = 64

# Bit 31 of the header joins the FIFO's input by a gate after the frozen
# one, so nothing of the frozen netlist is taken out.
[[goal]]
figure = "cells_removed"
max    = 0

# New cells take only the sites of fillers, so no start cell moves.
[[goal]]
figure = "cells_moved"
max    = 0

# About 80 nets are new or gain a pin: the patch's own nets, the tapped
# selects and controls, the clock, reset and scan nets of the new flops and
# bit 31 of the FIFO input. The router also moves about 150 neighbours out
# of the way of the new wires.
[[goal]]
figure = "nets_rerouted"
max    = 250

# The flag paths end three gates after the adders' selects, and each select
# gains one load, so setup may lose at most 0.1 ns of release 1.2's 0.954
# ns at the slow corner. The new paths are long, so hold may lose at most
# 0.02 ns of its 0.0906 ns.
[[goal]]
figure = "setup_slack_loss_ns"
value  = "0.954 - setup_slack_ns"
max    = 0.1

[[goal]]
figure = "hold_slack_loss_ns"
value  = "0.0906 - hold_slack_ns"
max    = 0.02

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The saturation flag: a flag that the next interval's first sample never
# clears, and a header that takes the flags of the interval before its own
[[fault]]
patch = "tests/cases/fault_saturation_never_clears.patch"
fails = "bench:run/test=allclose"

[[fault]]
patch = "tests/cases/fault_saturation_next_interval.patch"
fails = "bench:run/test=stopmid"

# A clamp test whose quadrature addend of macro 1 reads bit 0 as 1, so
# that sums landing exactly on a limit with an even addend are misjudged
[[fault]]
patch = "tests/cases/fault_saturation_clamp_boundary.patch"
fails = "bench:run/test=allclose"

# A record of held entry 0 that takes the direct flag of entry 2
[[fault]]
patch = "tests/cases/fault_saturation_held_entry.patch"
fails = "bench:run/test=allclose"

# Release 1.2's faults, each patch rewritten for the ECO's copies of the
# sources under build/eco
#
# The slot's direct lags through a stop that meets a step, and through a
# third bank that closes while a record waits with its header unsent
[[fault]]
patch = "tests/cases/eco/fault_stop_drops_direct_step.patch"
fails = "bench:run/test=stopmid"

[[fault]]
patch = "tests/cases/eco/mutant_top17_hold.patch"
fails = "bench:run/test=overrun"

# A flop whose reset assignment is taken out holds its value through a
# reset. The bench run named must fail on the copy.
[[fault]]
patch = "tests/cases/eco/fault_slot7_foldstep_hold.patch"
fails = "bench:run/test=reset_all,seed=7"

[[fault]]
patch = "tests/cases/eco/fault_drain_waiting.patch"
fails = "bench:run/test=reset_all,seed=7"

# Faults that only the slot bench shows at the slot's own ports
[[fault]]
patch   = "tests/cases/eco/mutant_seed2_slot0_coef_hit.patch"
command = "make check-slot-bench-eco"
says    = "record 1 (header 40020002): word 1 is fff300c7, model 0152003c"

[[fault]]
patch   = "tests/cases/eco/mutant_seed2_slot11_ring_reset.patch"
command = "make check-slot-bench-eco"
says    = "record 5 (header 41003002): 128 words differ from the model in all"

[[fault]]
patch   = "tests/cases/eco/mutant_seed2_slot5_idle.patch"
command = "make check-slot-bench-eco"
says    = "sts_idle 1 while sts_active has been high for 3 cycles"

[[fault]]
patch   = "tests/cases/eco/fault_slot17_outdata_hold.patch"
command = "make check-slot-bench-eco"
says    = "after a reset and before the first drain word"
