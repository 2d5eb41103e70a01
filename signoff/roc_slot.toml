# ----------------------------------------------------------------------------
# roc_slot.toml
# Sign-off configuration of the slot partition
# ----------------------------------------------------------------------------

include = "signoff/roc_slot.limits.toml"
design  = "designs/roc_slot.json"

[files]
synth = "build/roc_slot/1_synth.v"
def   = "build/roc_slot/8_final.def"
gds   = "build/roc_slot/8_final.gds"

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
# The top never sends a slot a second stop, so the top bench cannot show how
# a stop that finds the slot not active is handled (interface section 2,
# ctl_stop). This bench drives roc_slot alone: runs stopped in a partial
# interval, second stops, and stops before any start.
[[extra_bench]]
top       = "roc_slot_tb"
files     = ["tb/roc_ref_pkg.sv", "tb/roc_tb_pkg.sv", "tb/roc_slot_tb.sv"]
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

# Planted faults of the saturation flag (header bit 31): a flag that the next interval's first
# sample never clears, a header that takes the flags of the interval before
# its own, a clamp test whose quadrature addend of macro 1 reads bit 0 as 1
# (sums landing exactly on a limit with an even addend are misjudged), and a
# record of held entry 0 that takes the direct flag of entry 2
[[fault]]
patch = "tests/cases/fault_saturation_never_clears.patch"
fails = "bench:run/test=allclose"

[[fault]]
patch = "tests/cases/fault_saturation_next_interval.patch"
fails = "bench:run/test=stopmid"

[[fault]]
patch = "tests/cases/fault_saturation_clamp_boundary.patch"
fails = "bench:run/test=allclose"

[[fault]]
patch = "tests/cases/fault_saturation_held_entry.patch"
fails = "bench:run/test=allclose"

# Planted faults of the design's bench
# The slot's direct lags through a stop that meets a step, and through a
# third bank that closes while a record waits with its header unsent.
[[fault]]
patch = "tests/cases/fault_stop_drops_direct_step.patch"
fails = "bench:run/test=stopmid"

[[fault]]
patch = "tests/cases/mutant_top17_hold.patch"
fails = "bench:run/test=overrun"

# A flop whose reset assignment is taken out holds its value through a
# reset. The bench run named must fail on the copy.
[[fault]]
patch = "tests/cases/fault_slot7_foldstep_hold.patch"
fails = "bench:run/test=reset_all,seed=7"

[[fault]]
patch = "tests/cases/fault_drain_waiting.patch"
fails = "bench:run/test=reset_all,seed=7"

# Planted faults of the slot bench
# Each patch holds one survivor of the slot's second mutant draw, which the
# top cannot show at its ports. The slot bench shows them at the slot's own
# ports: a coefficient load that ends on word 1, a run whose first entry
# lacks the specular delay word after a slot reset, and sts_idle while
# active, and a drain word that holds its value through a slot reset.
[[fault]]
patch   = "tests/cases/mutant_seed2_slot0_coef_hit.patch"
command = "make check-slot-bench"
says    = "record 1 (header 40020002): word 1 is fff300c7, model 0152003c"

[[fault]]
patch   = "tests/cases/mutant_seed2_slot11_ring_reset.patch"
command = "make check-slot-bench"
says    = "record 5 (header 41003002): 128 words differ from the model in all"

[[fault]]
patch   = "tests/cases/mutant_seed2_slot5_idle.patch"
command = "make check-slot-bench"
says    = "sts_idle 1 while sts_active has been high for 3 cycles"

[[fault]]
patch   = "tests/cases/fault_slot17_outdata_hold.patch"
command = "make check-slot-bench"
says    = "after a reset and before the first drain word"
