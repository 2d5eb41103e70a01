# ----------------------------------------------------------------------------
# caerleon_roc.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/caerleon_roc.limits.toml"
design  = "designs/caerleon_roc.json"

[files]
synth = "build/caerleon_roc/1_synth.v"
def   = "build/caerleon_roc/8_final.def"
gds   = "build/caerleon_roc/8_final.gds"

# Coefficient SRAMs and the hardened slot
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "roc_slot"
lef  = "build/roc_slot/abstract/roc_slot.lef"
gds  = "build/roc_slot/8_final.gds"
lib  = { slow = "build/roc_slot/abstract/roc_slot_slow.lib", typical = "build/roc_slot/abstract/roc_slot_typ.lib", fast = "build/roc_slot/abstract/roc_slot_fast.lib" }

# Reset inputs
# Each reset port is asserted asynchronously and released through its
# domain's own two-flop synchronizer, which is all that it reaches.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_adc_n", "presetn", "rst_sys_n"]
modes  = ["func"]
reason = "reset ports, each released by the synchronizer of its own domain"

# Toggle handshakes
# The sample crossing's request and the register bridge's request and
# acknowledge change once per transfer and pass a three-flop synchronizer.
# The synchronized reset of one half enters the other half through a
# two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_cdc.request_toggle", "u_reg_bridge.request_toggle", "u_reg_bridge.ack_toggle",
          "u_clk_rst.u_rst_core_sync.stage2", "u_clk_rst.u_rst_adc_sync.stage2",
          "u_clk_rst.u_rst_apb_sync.stage2"]
modes  = ["func"]
reason = "toggle requests and acknowledges, and the reset copy of each crossing half"

# Core reset into the sample front
# The synchronized core reset also clears the front's two-flop copy of
# itself, so that the copy asserts at once while clk_adc is stopped. The
# chain releases it at the second clk_adc edge.
[[crossing]]
scheme = "reset"
from   = ["u_clk_rst.u_rst_core_sync.stage2"]
to     = ["u_sample_cdc.u_core_reset_sync.stage1", "u_sample_cdc.u_core_reset_sync.q"]
modes  = ["func"]
reason = "core reset clearing the sample front's copy of it, released by that copy's two clk_adc flops"

# Held data
# Sample, command and response words are held steady from before their
# toggle changes until the far side has taken them, and the far side loads
# them only on the synchronized toggle.
[[crossing]]
scheme = "qualified"
from   = ["u_sample_cdc.held_i", "u_sample_cdc.held_q", "u_reg_bridge.held_addr",
          "u_reg_bridge.held_wdata", "u_reg_bridge.held_write", "u_regs.rsp_rdata",
          "u_regs.rsp_slverr"]
modes  = ["func"]
reason = "words held until the synchronized toggle loads them"

# Unread inputs
# The registers are word aligned, so the two low address bits are ignored,
# as Caerleon-ROC Ports and Registers states for apb_addr.
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "byte address bits below the word, ignored by the register map"

# The slave starts each access in its setup phase and raises apb_ready no
# sooner than the next cycle, which the APB protocol makes the access phase.
# The cycle after apb_ready is again idle or a setup phase, so the slave
# keeps the phase itself and needs no enable.
[[allow]]
what   = "unread_input"
names  = ["apb_enable"]
reason = "the access phase follows from the protocol, so the enable carries no information"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/caerleon_roc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/caerleon_roc.shift.sdc"]

# Ports without a budget of the specification
# Scan ports have no function in func mode and get half of the clk_core
# period outside the block, as a slot port does. Clock, reset and test ports
# carry the drive and load of every port.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

# In shift mode every data port has a quarter of the test clock's period
# outside the block, as the scan chains do.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# Planted faults of revision 3
# Bit 0 of adc_q left uninverted, and the revision left at 0x02 or at 0x01.
# The next three make the revision change in the wrong place from 0x01,
# with bit 1 inverted at the APB side on every answer to 0x000 (the
# apb_slverr answers included), or at the response register by an ID
# select that also takes EPOCH_LEN, or index 0 of every block. In the last
# one a write to ID stores its data in SCRATCH.
[[fault]]
patch = "tests/cases/fault_q_sign_bit0.patch"
fails = "bench:run/test=vectors"

[[fault]]
patch = "tests/cases/fault_id_revision_02.patch"
fails = "bench:run/test=regs,seed=5"

[[fault]]
patch = "tests/cases/fault_id_revision_01.patch"
fails = "bench:run/test=regs,seed=5"

[[fault]]
patch = "tests/cases/fault_id_error_answer.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/fault_id_select_epoch_len.patch"
fails = "bench:run/test=regs,seed=5"

[[fault]]
patch = "tests/cases/fault_id_select_any_block.patch"
fails = "bench:run/test=regs,seed=5"

[[fault]]
patch = "tests/cases/fault_id_write_stores.patch"
fails = "bench:run/test=regs,seed=5"

# Survivor 95 of release 1.5's default draw: the interval position is not
# cleared at the end of a stop's close. It shows only when a slot is
# stopped twice with no slot reset between, which test mode allows.
[[fault]]
patch = "tests/cases/mutant_top95_position.patch"
fails = "bench:run/test=regs,seed=5"

# Survivor 2 of release 1.5's second draw: the direct clamp test reads
# accumulator bit 7 inverted
[[fault]]
patch = "tests/cases/mutant_seed2_top2_direct_flag.patch"
fails = "bench:run/test=allclose"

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

# Planted faults
# Each patch plants one RTL fault, most of them a survivor of a mutant draw,
# that a phase of the named run must catch.
[[fault]]
patch = "tests/cases/mutant_top105_index.patch"
fails = "bench:run/test=overrun"

[[fault]]
patch = "tests/cases/mutant_seed2_top6_burst_bit2.patch"
fails = "bench:run/test=allclose"

[[fault]]
patch = "tests/cases/mutant_seed2_top107_burst_kept.patch"
fails = "bench:run/test=allclose"

[[fault]]
patch = "tests/cases/mutant_seed2_top90_held_entry.patch"
fails = "bench:run/test=allclose"

[[fault]]
patch = "tests/cases/mutant_seed2_top16_start_epoch.patch"
fails = "bench:run/test=allclose"

[[fault]]
patch = "tests/cases/mutant_seed2_top13_interval_bit14.patch"
fails = "bench:run/test=regs,seed=5"

[[fault]]
patch = "tests/cases/mutant_seed2_top108_reset_read.patch"
fails = "bench:run/test=regs,seed=5"

[[fault]]
patch = "tests/cases/fault_adc_sync_no_bypass.patch"
fails = "bench:run/test=regs,seed=5"

[[fault]]
patch = "tests/cases/mutant_top17_hold.patch"
fails = "bench:run/test=overrun"

[[fault]]
patch = "tests/cases/fault_stop_drops_direct_step.patch"
fails = "bench:run/test=stopmid"

# A flop whose reset assignment is taken out holds its value through a
# reset. The bench run named must fail on the copy.
[[fault]]
patch = "tests/cases/fault_slot7_foldstep_hold.patch"
fails = "bench:run/test=reset_all,seed=7"

[[fault]]
patch = "tests/cases/fault_drain_waiting.patch"
fails = "bench:run/test=reset_all,seed=7"

[[fault]]
patch = "tests/cases/fault_top5_outvalid_hold.patch"
fails = "bench:run/test=resets"

# RESTART_MAX keeps the longest restart of the runs before a core reset.
# The core reset at the end of the run, after every slot has restarted,
# must read it zero.
[[fault]]
patch = "tests/cases/fault_restart_max_hold.patch"
fails = "bench:run/test=resets"

# Planted slow drains, each against the drain model of the named run
# Port B never takes a drain read
[[fault]]
patch = "tests/cases/fault_drain_port_a_only.patch"
fails = "bench:run/test=workload"

# A map read in every other free cycle only
[[fault]]
patch = "tests/cases/fault_drain_alternate_reads.patch"
fails = "bench:run/test=workload"

# FIFO credit of 12 words in place of 16
[[fault]]
patch = "tests/cases/fault_drain_fifo_credit.patch"
fails = "bench:run/test=backpressure,seed=3"

# drn_ready only after a buffer of at most one word
[[fault]]
patch = "tests/cases/fault_arb_ready_limit.patch"
fails = "bench:run/test=workload"

# Bursts of at most eight words
[[fault]]
patch = "tests/cases/fault_arb_short_bursts.patch"
fails = "bench:run/test=backpressure,seed=3"

# Two cycles without a grant after every burst
[[fault]]
patch = "tests/cases/fault_arb_regrant_cycle.patch"
fails = "bench:run/test=workload"

# Three cycles from a record's last word to the next header, missed at 7.142 ns
[[fault]]
patch = "tests/cases/fault_drain_record_gap.patch"
fails = "bench:run/test=backpressure,seed=3"

# The decimation counter keeps a count of 9 through a front reset, which
# shows only when rst_adc_n falls in the last clk_adc cycle of a sample
# period: offsets 62 to 68 of the rst_adc_n sweep at 7.142 ns, and 71 to 78
# at 6.25 ns.
[[fault]]
patch = "tests/cases/fault_cic_count_keeps_nine.patch"
fails = "bench:run/test=resets"

# The front's copy of the core reset is cleared by rst_adc_n alone, so a
# core reset while clk_adc stands lets the samples of the first two clk_adc
# edges after the restart through. The front-off run pulses rst_core_n with
# the next sample 1 to 4 edges ahead and fails at 1 and 2.
[[fault]]
patch = "tests/cases/fault_front_copy_adc_reset_only.patch"
fails = "bench:run/test=frontoff"

# The workload's tail runs to sample 1,200, so the run passes 100,000 core
# cycles at either clk_core period and its core-cycle limit must fail it.
[[fault]]
patch = "tests/cases/bench_workload_past_limit.patch"
fails = "bench:run/test=workload"
