.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and record format
.. ----------------------------------------------------------------------------

=====================================
Caerleon-ROC Ports and Registers
=====================================

1. Top-Level Ports
==================

The block ``caerleon_roc`` has the ports below. Directions are seen from the
block. Every data port belongs to one clock, and the prefix of its name gives
its interface. Clock, reset and test ports belong to no interface budget.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Core clock, 140 MHz, north edge
   * - rst_core_n
     - in
     - 1
     - async
     - Shared core reset, active low
   * - clk_adc
     - in
     - 1
     -
     - Sample clock, 20.48 MHz, south edge; may stop
   * - rst_adc_n
     - in
     - 1
     - async
     - Sample front reset, active low
   * - adc_i, adc_q
     - in
     - 4 each
     - clk_adc
     - Two's complement I and Q samples, taken on the rising edge
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_addr
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored
   * - apb_sel, apb_enable, apb_write
     - in
     - 1 each
     - pclk
     - APB3 select, enable and direction. The slave starts an access in its setup phase and does not read apb_enable
   * - apb_wdata
     - in
     - 32
     - pclk
     - Write data
   * - apb_rdata
     - out
     - 32
     - pclk
     - Read data, valid while apb_ready is high in the access phase
   * - apb_ready
     - out
     - 1
     - pclk
     - Ends the access phase
   * - apb_slverr
     - out
     - 1
     - pclk
     - Error response, valid with apb_ready
   * - res_tdata
     - out
     - 32
     - clk_core
     - Result stream data
   * - res_tid
     - out
     - 2
     - clk_core
     - Slot number of the word
   * - res_tlast
     - out
     - 1
     - clk_core
     - Last word of a record
   * - res_tvalid
     - out
     - 1
     - clk_core
     - Result word valid
   * - res_tready
     - in
     - 1
     - clk_core
     - Result word accepted
   * - clk_sys
     - in
     - 1
     -
     - Through-bus clock, 100 MHz, west edge
   * - rst_sys_n
     - in
     - 1
     - async
     - Through-bus reset, active low
   * - nav_in_data, nav_in_be, nav_in_valid
     - in
     - 128, 16, 1
     - clk_sys
     - Through-bus input, west edge
   * - nav_out_data, nav_out_be, nav_out_valid
     - out
     - 128, 16, 1
     - clk_sys
     - Through-bus output, east edge
   * - test_clk
     - in
     - 1
     -
     - Scan shift clock, 25 MHz
   * - test_mode
     - in
     - 1
     - static
     - Selects test_clk at every root, opens slot gates, holds resets off
   * - scan_en
     - in
     - 1
     - test_clk
     - Scan shift enable
   * - scan_in, scan_out
     - in, out
     - 30 each
     - test_clk
     - Scan chains, see section 6

The through bus copies nav_in_data, nav_in_be and nav_in_valid to the
matching outputs exactly two clk_sys cycles later. It has no other function.
nav_out_valid is low while rst_sys_n is low and for two cycles after its
synchronized release. The data and byte-enable outputs are not reset.

2. Slot Partition Ports
=======================

The partition ``roc_slot`` has the ports below. Every port except clk, rst_n
and the test ports is registered inside the slot, on both directions. All
pulses last one clk cycle.

.. list-table:: Slot ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - Gated clk_core branch (test_clk in shift mode)
   * - rst_n
     - in
     - 1
     - Raw slot reset, asserted asynchronously, released through the slot's own synchronizer
   * - test_mode, scan_en
     - in
     - 1 each
     - Test controls, as at the top
   * - scan_in, scan_out
     - in, out
     - 6 each
     - Scan chains
   * - cfg_slot
     - in
     - 2
     - Slot number, tied at the top, copied into each record header
   * - cfg_prn
     - in
     - 5
     - PRN number minus one (0 to 31)
   * - cfg_interval
     - in
     - 16
     - Samples per coherent interval, 32 to 65,535
   * - cfg_bin_step
     - in
     - 32
     - Doppler bin spacing, cycles per sample times 2^32
   * - smp_valid
     - in
     - 1
     - Pulse, a decimated sample is on smp_i and smp_q
   * - smp_i, smp_q
     - in
     - 8 each
     - Two's complement sample
   * - smp_epoch_start
     - in
     - 1
     - With smp_valid, the sample is the first of an epoch
   * - coef_valid
     - in
     - 1
     - Pulse, a coefficient word is on coef_index and coef_data
   * - coef_index
     - in
     - 4
     - Word number within the epoch record (0 to 15)
   * - coef_data
     - in
     - 64
     - Coefficient word
   * - ctl_start
     - in
     - 1
     - Pulse, begin at the next epoch-start sample
   * - ctl_stop
     - in
     - 1
     - Pulse, stop at the next sample boundary. A stop that finds the
       slot not active (a second stop, or one before any start) closes
       no interval and sends nothing
   * - drn_valid
     - out
     - 1
     - A drain word is on drn_data; each such cycle transfers one word
   * - drn_data
     - out
     - 32
     - Drain word
   * - drn_last
     - out
     - 1
     - Last word of a record
   * - drn_ready
     - in
     - 1
     - The slot may send, see section 5.2
   * - sts_ready
     - out
     - 1
     - Level, the slot is out of reset and initialized
   * - sts_active
     - out
     - 1
     - Level, started and not yet stopped
   * - sts_idle
     - out
     - 1
     - Level, not active, no sample in flight, no bank waiting, drain FIFO empty. It falls one cycle after sts_active rises
   * - sts_first
     - out
     - 1
     - Pulse, the slot accepted the first sample of a run
   * - sts_overrun
     - out
     - 1
     - Pulse, an interval was discarded because three banks were waiting
   * - sts_drop_valid
     - out
     - 1
     - Pulse, sts_drop_count samples were lost
   * - sts_drop_count
     - out
     - 16
     - Samples lost (a discarded interval, or one late sample)
   * - sts_pass_valid
     - out
     - 1
     - Pulse, a map pass ended
   * - sts_pass_cycles
     - out
     - 8
     - Length of that pass in cycles, first read to last read inclusive

3. APB Registers
================

Every register is 32 bits wide and lies in the clk_core domain, behind the
register bridge. Offsets are byte addresses. Unlisted bits read as zero and
ignore writes. An access to an unlisted address completes with apb_slverr
high, reads zero and writes nothing. A write to a read-only register
completes without error and changes nothing. While the shared core is in
reset, every access completes with apb_slverr high and reads zero.

The global registers are listed in the following table.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0x524F4303
     - Block identification. Bits 7:0 are the silicon revision, listed
       below
   * - 0x004
     - EPOCH_LEN
     - RW
     - 2,048,000
     - Bits 22:0, samples per epoch. A write below 16 stores 16
   * - 0x008
     - EPOCH_NUM
     - RO
     - 0
     - Number of the current epoch, counted from 0 since core reset
   * - 0x00C
     - SAMPLE_IDX
     - RO
     - 0
     - Bits 22:0, index within its epoch of the last broadcast sample
   * - 0x010
     - COEF_ADDR
     - RW
     - 0
     - Bits 8:7 slot, bits 6:0 word index (entry times 16 plus word, 0 to 95). A COEF_HI write with an index of 96 to 127 stores nothing and sets the index to 0
   * - 0x014
     - COEF_LO
     - RW
     - 0
     - Low half of the next coefficient word
   * - 0x018
     - COEF_HI
     - RW
     - 0
     - High half. A write stores {COEF_HI, COEF_LO} at COEF_ADDR, then the word index advances, from 95 back to 0
   * - 0x01C
     - SLOT_RUN
     - RW
     - 0
     - Bits 3:0, one run bit per slot, see section 4
   * - 0x020
     - SCRATCH
     - RW
     - 0
     - No function

The revision byte of ID is set for each mask set and each metal-only ECO,
as listed in the following table.

========  ==========  ==========  ==========================================
Revision  ID          Release     Silicon
========  ==========  ==========  ==========================================
0x01      0x524F4301  up to 1.4   Mask sets up to release 1.4
0x02      0x524F4302  1.5         Metal-only ECO on release 1.4's mask set
0x03      0x524F4303  1.6         Mask set of revision 3
========  ==========  ==========  ==========================================

Each slot n has a block of registers at 0x100 + 0x40 times n, listed in the
following table. The CFG registers ignore writes unless the slot's run
bit is clear and STATUS.OFF is set. The four counters are sticky. A slot
reset does not clear them, only a core reset or a write of any value to
the register.

.. list-table:: Per-slot registers, offset from the slot block
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - CFG_PRN
     - RW
     - 0
     - Bits 4:0, PRN number minus one
   * - 0x04
     - CFG_INTERVAL
     - RW
     - 2048
     - Bits 15:0, samples per interval. A write below 32 stores 32
   * - 0x08
     - CFG_BIN_STEP
     - RW
     - 0
     - Doppler bin spacing, cycles per sample times 2^32
   * - 0x0C
     - STATUS
     - RO
     - 0x4
     - Bit 0 READY, bit 1 ACTIVE, bit 2 OFF (clock stopped and slot in reset), bit 3 STOPPING
   * - 0x10
     - OVERRUNS
     - RO, write clears
     - 0
     - Intervals discarded, saturating at 2^32-1
   * - 0x14
     - DROPPED
     - RO, write clears
     - 0
     - Samples lost to overrun or to a late pass, saturating
   * - 0x18
     - PASS_MAX
     - RO, write clears
     - 0
     - Bits 7:0, longest map pass in cycles
   * - 0x1C
     - RESTART_MAX
     - RO, write clears
     - 0
     - Bits 7:0, longest restart, in core cycles from the write's arrival in the core to READY, a wait for OFF included, saturating at 255
   * - 0x20
     - START_EPOCH
     - RO
     - 0
     - EPOCH_NUM at which the slot accepted the first sample of its current run. It keeps the previous run's value until then, and reads 0 after a core reset

4. Slot Run Control
===================

A slot is off after core reset: its root gate is closed and its reset is
asserted. Setting its SLOT_RUN bit restarts it in this order: the root gate
opens, two clock edges pass, the raw slot reset is released, the slot's
synchronizer releases every slot flop in one cycle, the slot initializes,
and STATUS.READY rises. The slot is then started (ctl_start) and accepts
samples from the next epoch-start sample on. START_EPOCH records that epoch.

Clearing the run bit stops the slot (ctl_stop). The slot accepts no sample
after the stop reaches it, finishes every accepted sample through both
stages, and closes the accumulating interval. An interval holding at least
one sample becomes a record flagged partial, unless it is exactly complete.
An interval with no sample sends nothing. The slot then drains every waiting
bank and raises sts_idle. The root gate closes, and then the raw slot reset
is asserted. STATUS.OFF rises. STATUS.STOPPING is high from the clearing of
the run bit until OFF rises.

A run bit set again while the slot is stopping takes effect once OFF has
risen, if it is still set then. Writes to SLOT_RUN that change no bit have no effect.

The restart of a slot that is off takes at most 48 core cycles from the
APB write to READY.

5. Result Stream
================

5.1 Record format
-----------------

Each closed interval becomes one record of 1 + DIRECT_LAGS + 128 words,
sent in this order: the header, the direct lags 0 to DIRECT_LAGS-1, then the
map words of bin 0 lags 0 to 31, bin 1, bin 2 and bin 3. res_tlast marks
the last map word, and res_tid carries the slot number on every word.

The header fields are listed in the following table.

.. list-table:: Record header
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - slot
     - cfg_slot
   * - 3:2
     - bank
     - Bank that held the map words
   * - 11:4
     - sequence
     - Interval number since the start of the run, modulo 256. Discarded intervals take a number too
   * - 27:12
     - count
     - Samples in the interval
   * - 28
     - partial
     - The interval was closed by a stop before it held cfg_interval samples
   * - 29
     - overrun
     - At least one interval was discarded since the previous record of this run
   * - 30
     - first
     - First interval of the run
   * - 31
     - saturated
     - At least one sum of the record was clamped during its interval (Caerleon-ROC Functional Specification, section 5.5)

Each direct-lag and map word holds the saturated in-phase sum in bits 15:0
and the quadrature sum in bits 31:16, both two's complement.

Releases up to 1.2 send 0 in bit 31, which they reserve. A record without
a clamped sum reads exactly as in those releases.

5.2 Drain handshake inside the block
------------------------------------

Between a slot and the drain arbiter, drn_valid is a push: each cycle with
drn_valid high at the slot's output transfers one word, whatever drn_ready
is then. drn_ready is a permission. The slot sends a word only in a cycle
in which its registered copy of drn_ready is high. The arbiter lowers
drn_ready while it still has room for every word that can be in flight
through the registers on both sides, and it never drops a word. A word
on drn_valid enters the slot's buffer of eight words in the arbiter at the
end of the next cycle, and can leave it in the cycle after that. drn_ready
is high in the cycle after one in which that buffer held at most two
words. Up to five words can follow a falling drn_ready, so the buffer
never overflows.

5.3 Arbitration
---------------

The arbiter grants the stream to one slot at a time for a burst of at most
16 words, ending early at a record's last word or when that slot has no
buffered word. Grants rotate over the slots in the order 0, 1, 2, 3 from the
slot after the last one served, and from slot 0 after core reset. Words of
one slot leave in the order the slot sent them. Records of different slots interleave by burst.

A grant is made in a cycle without one, to the first slot in rotation that
has a buffered word, and its burst moves words from the next cycle on. A
burst moves one word in each cycle in which the output stage can take it.
The output stage holds the word on res\_ and one more word, and takes a
word in any cycle in which that second place is empty. A burst that ends
at its 16th word or at a record's last word leaves the next cycle without
a grant, so the next burst moves its first word two cycles after the last
word of the one before. A burst that finds its buffer empty ends in that
cycle, whether or not the output stage could take a word, and the next
one moves its first word two cycles later.

res_tvalid, res_tdata, res_tid and res_tlast follow AXI4-Stream rules: once
res_tvalid is high it stays high, with the data unchanged, until res_tready
is high in the same cycle. res_tvalid is low while the core is in reset.

6. Test Ports
=============

While test_mode is high, in shift (scan_en high) and in capture (scan_en
low), every functional root selects test_clk, every slot root gate is open
whatever the slot's run state, and every asynchronous reset is held
inactive. STATUS still follows the run sequencer: a slot that is off reads
OFF, with READY and ACTIVE masked, although it runs on test_clk. scan_in and scan_out carry 30 chains. Chains 0 to 23 run through
the slots, six each (slot n uses chains 6n to 6n+5). Chains 24 to 26 run
through the top's clk_core registers, chain 27 through clk_adc, chain 28
through pclk and chain 29 through clk_sys registers. No chain is longer
than 1,000 flops. In the RTL scan_out is tied low, and chains are stitched
after placement.

The chain lengths of release 1.6 are listed in the following table. A
slot's chains are the same in every slot. The spare flops of both levels
are on no chain.

==========================  =================  ==========================
Chains                      Clock domain       Flops
==========================  =================  ==========================
6n to 6n+4 (slot n)         clk_core           623 each
6n+5 (slot n)               clk_core           620
24, 25, 26                  clk_core           943, 950, 942
27                          clk_adc            341
28                          pclk               91
29                          clk_sys            292
==========================  =================  ==========================

7. Ordering Where Requests Meet
===============================

The following table gives the outcome wherever two requests can meet on one
address or resource.

.. list-table:: Outcomes of meeting requests
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APB coefficient write against an epoch fetch on the same SRAM
     - The fetch has priority. The write is held and performed in the first
       cycle that the fetch leaves free, and the APB access completes after
       it. A fetch that reads the word being written returns the old word.
       Software writes an entry at least one epoch before it is used.
   * - Map pass reads against drain reads on one macro port
     - The map pass has priority on both ports. The drain reads only in
       cycles that the pass leaves free. They never share a bank, because
       the pass works on the accumulating bank and the drain on waiting ones.
   * - Map read and map write of one word
     - Port A reads word w of a pass in cycle c, and port B writes it in
       cycle c+3. The next read of w comes with the next sample, at least 67
       cycles later.
   * - Restart write against a running drain
     - A run bit set while the slot is stopping takes effect once the drain
       has ended and the slot is off. Words already in the arbiter leave
       before any word of the new run.
   * - Stop against a sample at the slot's port in the same cycle
     - The sample is not accepted.
   * - Start against an epoch-start sample in the same cycle
     - The sample is not the first of the run. The slot begins at the next
       epoch-start sample.
   * - APB write to a CFG register against a running slot
     - The write is ignored and the access completes without error.
   * - Two APB accesses
     - They are performed in APB order. The second starts after the first
       has completed in the core.
   * - Counter clear by write against an increment in the same cycle
     - The counter reads zero afterwards. The increment is lost.
   * - EPOCH_LEN write against a sample's acceptance
     - The order is free. That sample uses the old or the new length, and
       every later sample the new one.
