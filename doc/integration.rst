.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the block into a chip
.. ----------------------------------------------------------------------------

====================================
Caerleon-ROC Integration Notes
====================================

1. Block
========

``caerleon_roc`` is a hard block in IHP SG13G2 with a single 1.2 V core
supply. It takes 4-bit I/Q samples from the RF front end, correlates them
in four slots and sends finished intervals on a 32-bit AXI4-Stream at
140 MHz. It is configured over APB and carries the navigation block's
145-bit bus from its west edge to its east edge. Its function is given in
the Caerleon-ROC Functional Specification and its ports and registers in
Caerleon-ROC Ports and Registers. The block measures 3,100.80 x
1,406.16 um (run s11).

2. Hand-off Views
=================

``make handoff`` copies the views of both levels from their final
databases into ``build/handoff/caerleon_roc/`` and
``build/handoff/roc_slot/``. The files of each level are listed in the
following table, where LEVEL stands for ``caerleon_roc`` or
``roc_slot``.

=========  ============================  =====================  ========================
View       File                          Corner or mode         Made by
=========  ============================  =====================  ========================
GDS        LEVEL.gds                     One                    Stream of the final DEF
                                                                with the kit's cells and
                                                                SRAMs, and at the top
                                                                the slot's GDS, merged
LEF        LEVEL.lef                     One                    Abstract of the final
                                                                database
Liberty    LEVEL_slow.lib                Slow, 1.08 V, 125 C    Timing model of the
           LEVEL_typ.lib                 Typical, 1.20 V, 25 C  final database on its
           LEVEL_fast.lib                Fast, 1.32 V, -40 C,   own corner's
                                         func mode              parasitics, one session
                                                                a corner
Netlist    LEVEL.synth.v, LEVEL.v        One                    Synthesis, and the final
                                                                database with scan
SPEF       LEVEL_slow.spef,              Maximum, nominal and   Extraction of the final
           LEVEL_typ.spef,               minimum RC             layout
           LEVEL_fast.spef
SDC        LEVEL.func.sdc,               func and shift         The constraints of each
           LEVEL.shift.sdc                                      mode as the final layout
                                                                resolves them
=========  ============================  =====================  ========================

What the views leave out is listed below.

- The Liberty views hold timing arcs at the ports, pin capacitances and
  the clock insertion, in func mode only. They hold no power, and no arc
  of shift mode, which the shift SDC and the netlist give.
- Timing inside each view rests on the kit's SRAM models, which are given
  at all three corners (the fast SRAM model is at -55 C, the cells at
  -40 C). No view is typical-only.
- The LEF blocks every layer that the level uses over its whole area,
  apart from its pins. It has antenna figures for the slot's pins only.
- The power and IR figures of the top rest on each slot's own run, so they
  are estimates for the slots' share.

The views were checked against the final layout of release 1.6 (run
s11). The top's Liberty at each corner agrees with flat timing of the
same paths through both netlists and their parasitics within 50 ps on
every one of 1,896 arcs at 477 ports (make check-view-timing). Every LEF
pin of both levels, 228 of the slot and 489 of the top, lies on a pin
shape with its label in the GDS (make check-lef-pins).

The chip is built with the views of ``caerleon_roc``. Its final netlist
and parasitics hold each slot as an instance of ``roc_slot``, so a flat
timing run or gate-level simulation of the block also reads the slot's
netlist and parasitics. The Liberty views are written from the func-mode
constraints without the input drivers, which the chip's own cells replace.

3. Clocks
=========

The clock pins are listed in the following table. Every clock is
asynchronous to every other, and the block needs no phase relation between
them.

==========  =====  =========  ================================================
Clock       Edge   Frequency  Requirement
==========  =====  =========  ================================================
clk_core    North  140 MHz    From the SoC clock generator, always running
                              while the block is in use
clk_adc     South  20.48 MHz  From the RF front end with the samples. It may
                              stop while the front end is off
pclk        North  50 MHz     APB clock
clk_sys     West   100 MHz    Fabric clock of the through bus
test_clk    North  25 MHz     Scan shift only
==========  =====  =========  ================================================

The constraints hold 3% of each period for setup and 50 ps for hold as
uncertainty, which must cover the jitter of each source. The clk_core
insertion inside the block is budgeted at up to 5.1 ns and is at most
2.533 ns at slow and 1.073 ns at fast (run s11). The Liberty views give
the insertion at each clock pin, so the chip's tree can be balanced
against it. The port budgets of section 7 count from the mean clock
arrival of each clock's registers, taken at the register nearest that
mean. Its arrival in the top's sign-off run s11 is listed in the
following table. test_clk is timed in shift mode and the other clocks in
func mode.

==========  ==========  ==========  ==========
Clock       Slow (ns)   Typ (ns)    Fast (ns)
==========  ==========  ==========  ==========
clk_core    2.436       1.518       0.996
clk_adc     0.808       0.519       0.353
pclk        0.766       0.487       0.325
clk_sys     1.081       0.733       0.532
test_clk    2.494       1.551       1.030
==========  ==========  ==========  ==========

When clk_adc stops, no sample reaches the core, so the slots accumulate
nothing while their drains go on. When it starts again the sample front
carries on from its held state. A pulse of rst_adc_n after the restart
makes the front begin again from input sample 0.

4. Resets
=========

The reset pins are listed in the following table. Each is active low,
asserts asynchronously and is released through a synchronizer in its own
clock.

==========  ========  =========================================  ============
Pin         Clock     Clears                                     Minimum low
==========  ========  =========================================  ============
rst_core_n  clk_core  Registers, coefficient store control,      250 ns
                      drain, clock and reset control, all slots
rst_adc_n   clk_adc   Capture and CIC                            250 ns
presetn     pclk      APB slave                                  250 ns
rst_sys_n   clk_sys   Valid bits of the through bus              250 ns
==========  ========  =========================================  ============

Each reset must be held low from power-up until its clock runs. The resets
may then be released in any order, and each may be pulsed alone at any
time. rst_core_n is released into the core at the second clk_core edge
after it rises, provided it meets the synchronizer's recovery time before
the first (Caerleon-ROC Functional Specification, section 8.1). The outcome of each reset alone is given in the Caerleon-ROC
Functional Specification, section 8.2. While rst_core_n is low, APB
accesses to core registers complete with apb_slverr high and res_tvalid is
low. With clk_adc stopped, rst_adc_n takes effect at once and is released
at the third clk_adc edge after it rises.

The slots are stopped and restarted inside the block, by their SLOT_RUN
bits, and need nothing at the pins. A stopping slot finishes its samples
and drains its records, its clock gate closes and its reset is asserted.
A restart opens the gate, waits two clock edges and releases the slot
reset, which reaches every slot flop within one clk_core cycle. A slot
that is off is ready at most 48 core cycles after the APB write (22
measured, run b03), and starts at the next epoch boundary. A run bit set
while the slot is stopping waits for OFF first. The order is given in
Caerleon-ROC Ports and Registers, section 4, and the software steps in
section 11 below.

5. Power
========

The supply pins are VDD and VSS on TopMetal2. They are straps that run
east-west across the whole die. The block's static IR drop is limited to
3% of the supply, measured from these straps, so the chip's own drop to
the straps comes on top. The sign-off run s11 measures 0.032% in a slot
and 0.089% at the top, against the shares given in Caerleon-ROC Sizes
and Margins, section 11. In the workload run the block draws 67.22 mW
at the typical corner, glitch power excluded (run s11). The chip's TopMetal2
that joins the straps must keep 5 um from any neighbour where a line is
wider than 5 um and runs beside it for over 50 um (the kit's TM2.bR).

The block uses every layer from Metal1 to TopMetal2, signals up to Metal5
and its grid above. The chip must not route over it.

6. Pins
=======

Pins are grouped by interface on the four edges, as listed in the following
table. The north pins lie along the 196.80 um of the north stub at the
middle of that edge, and the west and east pins along the 189.00 um of
the spine.

=====  ==================================================================  =====
Edge   Ports                                                               Pins
=====  ==================================================================  =====
North  pclk, presetn, apb\_\*, res\_\*, clk_core, rst_core_n, test_clk,     185
       test_mode, scan_en, scan_in[29:0], scan_out[29:0]
South  clk_adc, rst_adc_n, adc_i[3:0], adc_q[3:0]                          10
West   clk_sys, rst_sys_n, nav_in_data[127:0], nav_in_be[15:0],            147
       nav_in_valid
East   nav_out_data[127:0], nav_out_be[15:0], nav_out_valid                145
=====  ==================================================================  =====

The north pins alternate between Metal2 and Metal4 at a 0.96 um pitch,
the south pins are on Metal4 at 2.4 um, and the west and east pins on
Metal3 at 1.08 um. Each pin is 0.2 um wide and reaches 1.0 um into the
die from its edge.

7. Port Timing
==============

The budgets in the following table are the delays that the chip may use
outside the block. They apply in func mode and count from the mean clock
arrival of the block's registers (section 3), except the ADC budget, which counts
from clk_adc at the pin because the front end sends the clock with the
data. Inputs are assumed to be driven by sg13g2_buf_4 and outputs to carry
10 fF.

==================  ========  ==================  ==================
Interface           Clock     Input (ns)          Output (ns)
==================  ========  ==================  ==================
ADC samples         clk_adc   2.0 min, 24.0 max   none
APB                 pclk      9.0                 9.0
Result stream       clk_core  3.2                 3.2
Through bus in      clk_sys   5.0                 none
Through bus out     clk_sys   none                5.0
==================  ========  ==================  ==================

Clock, reset and test ports carry no budget in func mode. The shift-mode
constraints delivered with the views time the scan ports.

8. Through Bus
==============

The through bus copies nav_in_data, nav_in_be and nav_in_valid to
nav_out_data, nav_out_be and nav_out_valid exactly two clk_sys cycles
later, and has no other function. Its two register stages sit at about one
third and two thirds of the die width, so each path crosses about 1,000 um.
nav_out_valid is low while rst_sys_n is low and for two clk_sys cycles
after its synchronized release. The data and byte enables are not reset.

9. Result Stream
================

res_tvalid, res_tdata, res_tid and res_tlast follow AXI4-Stream rules.
Once res_tvalid is high it stays high, with the data unchanged, until
res_tready is high in the same cycle. res_tvalid is low while the core is
in reset. The stream has no byte qualifiers, and every word is whole.

Each closed interval becomes one record of 1 + DIRECT_LAGS + 128 words,
which is 133 words with DIRECT_LAGS of 4, in the format of Caerleon-ROC
Ports and Registers, section 5.1. res_tid carries the slot number on
every word and res_tlast marks the last word of a record. Records of
different slots interleave in bursts of up to 16 words, so the receiver
sorts words by res_tid. Four slots at the shortest interval of 32 samples
use about 24% of the stream's cycles, and 0.4% at the default interval of
2,048 samples.

The receiver may hold res_tready low. Each slot keeps up to three closed
intervals waiting. A stall of about 38 us at 32-sample intervals, or
3.0 ms at the default interval, loses nothing. A longer stall discards
intervals, which raises the slot's OVERRUNS and DROPPED counts and sets
the overrun flag in the next header.

10. Test Mode and Scan
======================

test_mode selects the test configuration. It changes only while every
clock is stopped, and every register keeps its value across the change,
STATUS included. When test_mode falls, a reset whose pin is low, or whose
synchronizer or slot release flop holds 0, then asserts. In functional
use test_mode and scan_en are held low. With test_mode high
every functional root selects test_clk, every slot clock gate is open and
every reset is held inactive. Shift runs with scan_en high at up to
25 MHz.

The block has 30 chains on scan_in[29:0] and scan_out[29:0], each of at
most 1,000 flops. Chains 0 to 23 run through the slots (six each),
chains 24 to 26 through the top's clk_core registers, chain 27 through
clk_adc, chain 28 through pclk and chain 29 through clk_sys registers.
The order of the flops in each chain follows placement and is read from
the final netlist. Only the shift mode is timed for test, and a capture
cycle is not a signed-off mode. The spare flops of section 10.1 are on no
chain.

10.1 Spare cells
----------------

From release 1.4 both levels carry groups of spare cells for metal-only
ECOs: 16 groups in each slot and 22 in the top, so that every row site
lies within about 140 um of a group. A group holds two scan flops with
reset (sg13g2_sdfrbp_1), a clock leaf driver, two each of nand2, nor2 and
inv, one each of and2, or2, xor2, mux2, a21oi, o21ai and buf_4, and five
ties. Its instances are named spare_gNN_KIND_K and its ties
spare_gNN_tie_K. Every input is tied, the outputs are open, and the
spare flops are clocked from an ungated clk_core leaf and held in reset.
The slot is one hardened block, so a slot ECO changes all four copies.
The groups and their positions are listed in spares.rpt of each level's
build folder. Release 1.6 is built from RTL, so every spare of both
levels is free and tied, including the eight that release 1.5's ECO
used.

11. Software Start-up
=====================

Software brings the block up in the following order. The register offsets
and fields are given in Caerleon-ROC Ports and Registers, section 3, and
the coefficient formats in the Caerleon-ROC Functional Specification,
section 4.1.

1. After the resets are released, read ID, which returns 0x524F4303
   (0x524F4302 in release 1.5, 0x524F4301 up to release 1.4).
2. Write EPOCH_LEN if the epoch is not the default of 2,048,000 samples.
   A write of a smaller value ends the current epoch at the next sample.
3. For each slot, write COEF_ADDR with the slot number and a word index,
   then COEF_LO and COEF_HI for each word. The index advances after each
   COEF_HI write. Epoch e uses entry e mod 6, and each entry must be
   written at least one epoch before it is used, starting with the epoch
   after the current EPOCH_NUM.
4. Write CFG_PRN, CFG_INTERVAL and CFG_BIN_STEP of each slot while its
   run bit is clear. Writes while the slot runs are ignored.
5. Set the slot's bit in SLOT_RUN. For a slot that is off, STATUS.READY
   rises within 48 core cycles, and the slot starts at the next epoch
   boundary, which START_EPOCH then records.
6. While the slot runs, keep each coefficient entry written one epoch or
   more ahead of its use.
7. To stop a slot, clear its run bit. STATUS.STOPPING stays high until the
   slot has drained its records and STATUS.OFF rises.

OVERRUNS, DROPPED, PASS_MAX and RESTART_MAX are sticky. A slot reset
leaves them, and a write of any value clears them.

12. Status of the Figures
=========================

The block is signed off. Release 1.6 is commit e3f8e15, silicon
revision 3, rebuilt from RTL with release 1.5's Q sign and a revision
byte of 3 (run s11). Its outline, pins and pin order, macro and slot
places and power grid are release 1.4's, so a chip floorplan made for
releases 1.1 to 1.5 needs no change beyond reading release 1.6's views.
It is a new mask set, and every layer may differ from release 1.5's.
The main line after release 1.6 mends three faults of its top's resets
(Caerleon-ROC Functional Specification, sections 8.1 and 8.2) and is laid
out again and signed off, but not released. Its figures are those of run
s17, and the figures below are release 1.6's.
Release 1.5 (commit 2a9a12d) was a metal-only ECO on release 1.4's top,
and release 1.4 is commit d8f173c (run s08). Release 1.0 (commit
2aef2e3, 3,114.24 x 1,549.80 um) had another outline.

The figures of these notes that have been measured are listed in the
following table with their runs. The run table and the run records give
the details.

===============================  ===============================  =========
Figure                           Measured                         Run
===============================  ===============================  =========
Outline                          3,100.80 x 1,406.16 um           s11
Placed cells                     80,459, 1,806 spare cells        s11
                                 included
Setup and hold, slot             +0.824 ns slow, +0.034 ns        s11
                                 fast
Setup and hold, top              +0.749 ns slow, +0.028 ns        s11
                                 fast
Setup and hold, flat             +0.705 ns slow, +0.028 ns        s11
                                 fast
Mean clock arrival of the        Section 3                        s11
registers
Static IR drop and power         Section 5                        s11
Restart, APB write to READY      22 core cycles at most           s11
===============================  ===============================  =========

The stall times of section 9 are derived from the drain schedule in
Caerleon-ROC Sizes and Margins, section 3, and have not been measured.
