.. ----------------------------------------------------------------------------
.. specification.rst
.. Functional specification of the correlator
.. ----------------------------------------------------------------------------

=====================================
Caerleon-ROC Functional Specification
=====================================

1. Overview
===========

Caerleon-ROC is the reflected-occultation correlator of a spaceborne GNSS
limb-sounding receiver. It takes 4-bit I/Q samples at 20.48 Msps, decimates
them by ten in a fifth-order CIC filter, and hands each 2.048 Msps sample to
four correlator slots, one for each occultation in view. Each slot
correlates the sample against a C/A replica for the direct ray, in
DIRECT_LAGS complex lags held in flops, and for the ocean specular point,
in a map of 32 lags by 4 Doppler bins held in two SRAMs. Finished intervals
leave on a 32-bit AXI4-Stream. The ports and registers are given in
the interface datasheet (doc/interface.rst). The Python reference model in
model/ is bit-exact to every rule in this document.

All arithmetic below is two's complement. ``x >>> k`` is an arithmetic
shift right, which rounds towards minus infinity. ``wrapW(x)`` keeps the
low W bits of x as a signed number. ``sat16(x)`` limits x to the range
-32768 to 32767. An addition into an accumulator clamps when its exact sum
lies outside that range, so that sat16 returns 32767 or -32768 in place
of the sum. A sum of exactly 32767 or -32768 does not clamp.

2. Sample Front
===============

2.1 Capture
-----------

adc_i and adc_q are taken on each rising edge of clk_adc into the capture
register, which forms x_i from adc_i and x_q as the bitwise complement of
adc_q, that is -1 - adc_q as a signed 4-bit number. The flight RF front
end delivers its spectrum inverted, so its Q samples have the opposite sign
to those of the front end that this specification was first written for.
Its quantizer is mid-rise (code c stands for the level c + 1/2), so the
complement reverses the sign of every level exactly. The inversion lies
ahead of the capture flops, whose reset value stays 0. Releases up to 1.4
take x_q equal to adc_q, and every release from 1.5 on takes the
complement.

The sample front starts with its synchronized reset release. When rst_adc_n rises between two rising edges
of clk_adc, the third rising edge after it captures input sample 0, and
each later edge captures the next input sample.

2.2 CIC decimation
------------------

The CIC filter has five integrators at 20.48 MHz, decimation by ten and five
combs at 2.048 MHz, with the per-stage truncation below. Each stage keeps
the bits of the full 21-bit result from its own least significant bit
upward.

.. list-table:: CIC stage widths
   :header-rows: 1
   :widths: 20 20 20 40

   * - Stage
     - Bits dropped (B)
     - Width
     - Input
   * - Integrator 1
     - 0
     - 21
     - x, sign-extended
   * - Integrator 2
     - 0
     - 21
     - integrator 1
   * - Integrator 3
     - 2
     - 19
     - integrator 2 >>> 2
   * - Integrator 4
     - 4
     - 17
     - integrator 3 >>> 2
   * - Integrator 5
     - 6
     - 15
     - integrator 4 >>> 2
   * - Comb 1
     - 7
     - 14
     - integrator 5 >>> 1
   * - Comb 2
     - 8
     - 13
     - comb 1 >>> 1
   * - Comb 3
     - 9
     - 12
     - comb 2 >>> 1
   * - Comb 4
     - 10
     - 11
     - comb 3 >>> 1
   * - Comb 5
     - 10
     - 11
     - comb 4
   * - Output
     - 13
     - 8
     - comb 5 >>> 3

The integrators are registers, each adding the registered value of the
stage before it. At every clk_adc edge after the release, with all values
taken before the edge and t counting edges from 0:

- x <= adc input
- I1 <= wrap21(I1 + x)
- I2 <= wrap21(I2 + I1)
- I3 <= wrap19(I3 + (I2 >>> 2))
- I4 <= wrap17(I4 + (I3 >>> 2))
- I5 <= wrap15(I5 + (I4 >>> 2))

All of them start at zero. A decimation counter d starts at zero and counts
0 to 9. At each edge at which d is 9, the combs take their inputs v1 to v5
and subtract the same inputs of the previous decimation (v1p to v5p, all
starting at zero). I5 is the register value held before that edge.

- v1 = I5 >>> 1, c1 = wrap14(v1 - v1p)
- v2 = c1 >>> 1, c2 = wrap13(v2 - v2p)
- v3 = c2 >>> 1, c3 = wrap12(v3 - v3p)
- v4 = c3 >>> 1, c4 = wrap11(v4 - v4p)
- v5 = c4, c5 = wrap11(v5 - v5p)
- y = c5 >>> 3, 8 bits

The output y is registered and sent
to the core. In and Q pass through identical filters. The first output
of the front, decimated sample 0, is formed at edge t = 9. The combined
gain is 10^5 / 2^13, so a full-scale input gives at most 98 at the output.

2.3 Sample crossing
-------------------

Each decimated sample is held in the clk_adc domain, and a request toggle
changes with it. The front sends a sample only while it sees the core out
of reset (section 8.1). After its own release the core half lets its
previous-toggle flop follow the synchronized toggle for four clk_core
edges before it compares them, so a toggle level left from before a core
reset is never taken as a new sample. The core half passes the toggle through three flops and
compares it with its previous value. A detected change takes the held
sample into the core, where it is broadcast. Samples reach the core every
68.36 core cycles on average and never sooner than 67.

3. Core Sample Broadcast and Epochs
===================================

The core counts the samples that it accepts. The first sample accepted after
core reset is sample 0 of epoch 0. Within an epoch the index runs from 0 to
EPOCH_LEN - 1. A sample whose index would reach EPOCH_LEN instead becomes
index 0 of the next epoch, so a write of a smaller EPOCH_LEN ends the
current epoch at the next sample. EPOCH_NUM counts epochs modulo 2^32. The
sample with index 0 is broadcast with smp_epoch_start high.

4. Coefficient Store
====================

4.1 Layout
----------

Each slot owns six epoch entries of 16 words of 64 bits, in a ring. Epoch e
uses entry e mod 6. Slots 0 and 2 share SRAM 0 and slots 1 and 3 share
SRAM 1. In its SRAM, slot s uses words (s div 2) times 96 plus entry times
16 plus word. Words 192 to 255 are not used.

The words of one entry are listed in the following table. Polynomial k
uses words 4k to 4k+3.

.. list-table:: Epoch entry
   :header-rows: 1
   :widths: 10 30 60

   * - k
     - Polynomial
     - Unit
   * - 0
     - Direct code delay
     - chips
   * - 1
     - Specular code delay
     - chips
   * - 2
     - Direct Doppler
     - cycles per sample
   * - 3
     - Specular Doppler
     - cycles per sample

Each polynomial is given by its value P and three forward differences D1,
D2 and D3 at the epoch's first sample. The words have separate binary
points, with 21 more fraction bits for each order, listed in the following
table.

.. list-table:: Coefficient word formats
   :header-rows: 1
   :widths: 12 14 24 50

   * - Word
     - Term
     - Weight of bit 0
     - Accumulator
   * - 4k
     - P
     - 2^-32
     - 85 bits, weight 2^-53, loaded as word << 21
   * - 4k+1
     - D1
     - 2^-53
     - 85 bits, weight 2^-74, loaded as word << 21
   * - 4k+2
     - D2
     - 2^-74
     - 85 bits, weight 2^-95, loaded as word << 21
   * - 4k+3
     - D3
     - 2^-95
     - 64 bits, weight 2^-95, loaded as the word

4.2 Fetch
---------

At each epoch-start sample the store reads entry e mod 6 of every slot and
sends its 16 words over coef\_ to the slot. Slots 0 and 1 receive their words
first, then slots 2 and 3. Every word reaches its slot within 40 core
cycles of that slot's smp_valid for the epoch-start sample.

5. Slot Front Stage
===================

A running slot handles each accepted sample n once, in the front stage,
then in the map stage. The values below are those in force for sample n.

5.1 Polynomials
---------------

At the epoch-start sample, before the sample is used, each accumulator is
loaded from the epoch's words. After the sample has been used the
accumulators step, all from their values before the step:

- P <= wrap85(P + (D1 >>> 21))
- D1 <= wrap85(D1 + (D2 >>> 21))
- D2 <= wrap85(D2 + sign-extended D3)

With these formats a full epoch of 2,048,000 samples keeps the value within
about 1.5 units of 2^-32 of the exact cubic, from the two truncating steps.

5.2 Code replicas
-----------------

For each ray the chip index is m = floor(P) mod 1023, where floor(P) is
P >>> 53 as a signed 32-bit number and the modulo gives 0 to 1022 for
every sign. The chip is the GPS C/A code of PRN cfg_prn + 1 at index m,
where index 0 is the output of the G1 and G2 registers in their all-ones
state and each index steps both registers once. The G2 output is the
exclusive-or of the two phase-selector taps of IS-GPS-200, Table 3-Ia. The
replica r is +1 for chip 0 and -1 for chip 1.

Each ray has a delay line of replicas. Tap l of sample n holds r of sample
n - l. The direct line has DIRECT_LAGS taps and the specular line 32. At the
start of a run every tap holds +1.

5.3 Carrier NCOs and mixers
---------------------------

Each carrier has a 32-bit phase in cycles times 2^32, set to zero at the
start of a run and never reset at an epoch boundary. With f the Doppler
polynomial's bits 52:21 (the fraction of a cycle per sample):

- direct: phi_d <= phi_d + f_direct
- bin b of 0 to 3: phi_b <= phi_b + f_specular + (b - 2) times cfg_bin_step

All additions are modulo 2^32 and use the phases before the step. The phase
used for sample n is the value before that sample's step.

The mixer uses h = phase bits 31:28 and the table below, where COS[h] is the
rounded value of 7 cos(2 pi (h + 0.5) / 16) and SIN[h] the same for sine.

.. list-table:: Carrier table
   :header-rows: 1
   :widths: 10 5 5 5 5 5 5 5 5 5 5 5 5 5 5 5 5

   * - h
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - COS
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1
     - 1
     - 4
     - 6
     - 7
   * - SIN
     - 1
     - 4
     - 6
     - 7
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1

For a sample (I, Q) the mixed sample is

- mI = (I times COS[h] + Q times SIN[h]) >>> 3
- mQ = (Q times COS[h] - I times SIN[h]) >>> 3

which lies within -224 to 224.

5.4 Direct lags
---------------

For each direct lag l of 0 to DIRECT_LAGS - 1, with r the direct replica at
tap l and (mI, mQ) the direct mixed sample:

- aI[l] <= sat16(aI[l] + r times mI)
- aQ[l] <= sat16(aQ[l] + r times mQ)

At the first sample of an interval the sums are loaded with r times mI and
r times mQ instead.

5.5 Saturation flag
-------------------

Bit 31 of a record's header (the saturated field of the record format in
the interface datasheet) is 1 when at least one addition into any word of
the record clamped during the record's interval, and 0 otherwise. This
covers the in-phase and the quadrature sum of every direct lag and of every
map word. The loads of an interval's first sample never clamp, because no
addend exceeds 256 in magnitude, so no interval of fewer than 128 samples
can set the flag.

The flag belongs to the interval alone. A clamp in one interval never sets
the flag of the next, and an interval discarded by an overrun passes its
flag to no record. A partial interval closed by a stop carries the clamps
of every sample that it counts, the last one included. Releases up to 1.2
send 0 in bit 31.

6. Slot Map Stage
=================

6.1 Map accumulation
--------------------

For each Doppler bin b of 0 to 3 and lag l of 0 to 31, with r the specular
replica at tap l and (mI, mQ) the mixed sample of bin b, the map word
(b, l) accumulates exactly as a direct lag does, with its own saturation
on I and on Q, and its clamps count towards the saturation flag of section
5.5. The first sample of an interval writes without reading.

Bins 0 and 1 lie in macro 0 and bins 2 and 3 in macro 1. Word (b, l) of
bank k lies at address 64k + 32 (b mod 2) + l. Cycle c of a pass, 0 to 63,
handles lag c mod 32 of local bin c div 32 in both macros at once. Port A
reads in cycle c and port B writes in cycle c + 3, so the pass holds the
map for 67 counts (0 to 66) and the next pass can start after count 66.
The pass of a sample starts at the same count in every slot that accepted
it. Count 0 falls in the cycle after clk_core edge S + 62, where S is the
first clk_core edge after the sample's request toggle changes (section
2.3). A first synchronizer flop that resolves late moves S one edge later.
The pass of the first sample of an interval writes without reading, so its
port A stays free. The reads of a pass span 64 cycles, and the longest
pass is reported on sts_pass_cycles and kept in PASS_MAX. Every pass
pulses sts_pass_valid, and the pass of an interval's first sample reports
64 as well.

A sample that reaches the slot while the front stage still holds an
earlier sample that the map stage has not taken is lost. It is counted as
one dropped sample and has no other effect: it does not count in the
interval, and the polynomials, carriers and delay lines do not step for it.
The sample spacing of section 2.3 never lets this happen in operation.

6.2 Intervals and banks
-----------------------

The slot counts the samples of its run from its first one. Interval i holds
samples i times L to (i + 1) times L - 1 of the run, where L is
cfg_interval. The four banks of each macro hold one accumulating interval
and up to three waiting for the drain, served in the order that they
closed. When an interval closes after its last map write, it joins the
drain queue and the bank after it in the cycle 0, 1, 2, 3, 0 accumulates
the next interval, so the bank field of the headers advances by one with
each kept interval, whatever the drain timing. A run's first interval
accumulates in bank 0. If three banks are already
waiting, the closed interval is discarded, its bank accumulates the next
interval, sts_overrun pulses, and its samples are reported on
sts_drop_count. The overrun flag goes on the record of the next interval
that closes and is kept, never on one that was already waiting. A flag
still pending when the slot stops is dropped with the slot reset, and
the OVERRUNS count keeps the event. A partial
interval closed by a stop while three banks wait is discarded in the same
way. At the close of an interval the direct lags are copied to the held
set of its bank.

The samples of a run are counted from its first one, and an interval
always closes at its L-th sample, so a stop finds 0 to L - 1 samples in
the accumulating interval. A full interval closes in count 64 of the pass
of its last sample. A stop closes the accumulating interval in the first
cycle after the one in which ctl_stop reaches the slot's input register
in which neither the front stage nor the map pass holds a sample.

6.3 Drain
---------

The drain sends the waiting banks as records in the order that they
closed. It issues one word of a record in a cycle: the header, the direct
lags, and then the 128 map words, those of macro 0 before those of macro
1. The header and the direct lags can be issued in any cycle. A map word
is read on port A in a cycle in which the pass issues no read, otherwise
on port B in a cycle in which the pass issues no write, and never on both.
Both ports are busy only in counts 3 to 63 of a pass, so a sample period
of P core cycles leaves P - 61 cycles for map reads, and all P when no pass
runs or the pass is that of an interval's first sample. A bank becomes
free in the cycle after the one that issues its last map word.

An issued word is pushed into the drain FIFO of 16 words in the third
cycle after its issue, and can leave it from the next cycle on. A
word is issued only while the FIFO and the words still in those three
cycles number fewer than 16. A record's header is issued two cycles after
its interval closes, or two cycles after the previous record's last word
was issued, whichever is later, and no word is issued in the cycle
between two records. The FIFO passes its oldest word to drn\_ in each
cycle in which the slot's registered copy of drn_ready is high, and the
word is on drn_valid in the next cycle.

The drain rate that follows for one slot, with the stream taking every
word, is given in the following table (Caerleon-ROC Sizes and Margins,
section 3).

.. list-table:: Map reads of one slot's drain
   :header-rows: 1
   :widths: 30 20 20 30

   * - clk_core
     - Mean sample period
     - Map reads per sample
     - One record's 128 map words
   * - 140 MHz (7.142 ns)
     - 68.36 cycles
     - 7.36
     - 17.4 sample periods
   * - 160 MHz (6.25 ns)
     - 78.13 cycles
     - 17.13
     - 7.5 sample periods

7. Clocks
=========

The block has four functional clocks and a test clock, and every clock is
asynchronous to every other. The following table lists them.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Frequency
     - Period (ns)
     - Use
   * - clk_core
     - 140 MHz
     - 7.142
     - Shared core and the four slots, each behind its own root gate
   * - clk_adc
     - 20.48 MHz
     - 48.828
     - Capture and CIC; stops when the front end is off
   * - pclk
     - 50 MHz
     - 20.0
     - APB slave and the APB half of the register bridge
   * - clk_sys
     - 100 MHz
     - 10.0
     - Through bus
   * - test_clk
     - 25 MHz
     - 40.0
     - Scan shift in every domain

In shift mode each functional root selects test_clk through a clock mux,
each slot root gate is forced open and each reset is held inactive.

7.1 Register clock gates
------------------------

Register groups that load in few cycles are clocked through their own
clock gates, which are listed in Caerleon-ROC Implementation Plan,
section 12. A gated register keeps its value in every cycle in which its
gate enable is low, exactly as an enabled register does, so the
behaviour at the ports and registers is the same as without the gates.
Six register groups that no port or register shows can differ: a slot's
coefficient and sample input registers hold the last word that came with
a valid rather than follow their ports, the carrier's increment and mixer
product registers hold their last loaded value between samples, the
drain arbiter's input words load only with the slot's drn_valid, and the
coefficient store's read capture loads only in the cycle after a read.
None of them is read outside the cycles that its load prepares.

The test enable of every register gate is scan_en, so each gate is open
in scan shift and follows its functional enable in capture. A register
gate's latch is not reset. While the slot's root gate is closed, the
latch follows its enable, which the slot reset drives to its cleared
value. The first clock edges after a restart therefore pass only to
the input registers that load on a port's valid, and these are held in
reset until the release.

8. Resets
=========

8.1 Domains
-----------

Every reset asserts asynchronously and is released by a two-flop
synchronizer in its domain's own clock. The domains are listed in the
following table.

.. list-table:: Reset domains
   :header-rows: 1
   :widths: 18 18 16 48

   * - Domain
     - Source
     - Clock
     - Clears
   * - APB
     - presetn
     - pclk
     - APB slave and the pclk half of the register bridge
   * - Sample front
     - rst_adc_n
     - clk_adc
     - Capture, CIC and the clk_adc half of the sample crossing
   * - Shared core
     - rst_core_n
     - clk_core
     - Registers, coefficient store control, broadcast, drain arbiter,
       clock and reset control, the core halves of both crossings, and
       every slot
   * - Slot n
     - core reset or run control
     - gated clk_core
     - The whole slot
   * - Through bus
     - rst_sys_n
     - clk_sys
     - The valid bits of both bus stages

The slot reset has one synchronizer, inside the slot at its spine edge. Its
output reaches every slot flop in one clk_core cycle, with no register
stage after it. Every slot flop but the synchronizer's own two,
datapath registers included, takes its reset from that output, so a
restarted slot starts from the same state whatever it held before. Each
datapath register is loaded before its first use in a run, so its reset
value is zero. The contents of the map SRAMs are not cleared.

The release of rst_core_n is exact in clk_core edges. When rst_core_n
rises between two rising edges of clk_core, at least the synchronizer's
recovery time before the next one, call that edge edge 1. The core's
synchronized reset is released at edge 2: core registers hold their reset
values through edge 2 and change first at edge 3. A rise inside the
recovery window of edge 1 may be taken one edge later. The sample front
learns of the release through two clk_adc flops, and sends only samples
formed at a clk_adc edge after both have seen it: the first decimated
sample formed at the third rising clk_adc edge after edge 2, or later, is
the core's sample 0 of epoch 0. Decimated samples formed earlier are not
sent. The same recovery caveat applies at the clk_adc flops, so in a
device the first sample sent may be one decimated sample later where a
clk_adc edge falls close behind edge 2.

Every reset port must be held low for at least 250 ns. That covers five
clk_adc cycles, twelve pclk cycles and 35 clk_core cycles, which is more
than each synchronizer, crossing and pipeline needs. A reset is held low
from power-up until every clock it needs runs. With clk_adc stopped, the
sample front asserts at once and releases at the third clk_adc edge after
rst_adc_n rises.

8.2 A reset of one domain alone
-------------------------------

Each toggle crossing (the sample crossing and the register bridge) has a
half in each clock. A half sees a synchronized copy of the other domain's
reset, and no other flop of the half is cleared by that reset, which
reaches it before any change of the toggle can, because the toggle passes
three flops and the reset copy two. While the copy is asserted the half
accepts no transfer, and its previous-toggle flop follows the synchronized
toggle. The sample front's copy of the core reset is also cleared by the
core reset itself, so it asserts at once even while clk_adc is stopped, and
is released by its two clk_adc flops. The crossings' held-sample and
held-command flops have no reset. So a reset of one side never makes the
other side see a transfer that was not sent, or repeat the last one.

The effect of each reset alone is listed in the following table.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - presetn
     - The APB slave and the pclk half of the bridge return to idle.
       apb_ready and apb_slverr are low while presetn is low. An access
       that had already reached the core completes there. Core registers
       keep their values. The first access after the release is served
       normally.
   * - rst_adc_n
     - Capture and CIC restart from zero, and input sample 0 is the first
       taken after the release. No sample reaches the core while the front
       is in reset. The core, its epoch count and the slots run on.
   * - rst_core_n
     - Every core register returns to its reset value, every slot is off
       (root gate closed, slot reset asserted), res_tvalid is low, and the
       next sample accepted after release is sample 0 of epoch 0. APB
       accesses to core registers complete with apb_slverr high while the
       core is in reset. The coefficient SRAMs keep their contents: their
       port registers, the registers that load them and COEF_LO and
       COEF_HI take the reset through two clk_core flops, so every SRAM pin
       changes only at a clk_core edge, and a write that the reset cuts
       leaves its word old or new.
   * - rst_sys_n
     - nav_out_valid is low during the reset and for two clk_sys cycles
       after its synchronized release. The bus carries on afterwards.

9. Status Figures
=================

The sustained workload reports three figures, each from the registers.

.. list-table:: Workload figures
   :header-rows: 1
   :widths: 30 50 20

   * - FIGURE line
     - Meaning
     - Goal
   * - map_cycles_per_sample
     - Largest PASS_MAX of any slot
     - at most 64
   * - dropped_samples
     - Sum of DROPPED over the slots
     - 0
   * - restart_cycles
     - Core cycles from an APB restart write to READY, worst of all restarts of a slot that is off
     - at most 48
