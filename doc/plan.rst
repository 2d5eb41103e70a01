.. ----------------------------------------------------------------------------
.. plan.rst
.. Implementation plan with floorplan and clocking
.. ----------------------------------------------------------------------------

====================================
Caerleon-ROC Implementation Plan
====================================

1. Design
=========

Caerleon-ROC is the reflected-occultation correlator of a spaceborne GNSS
limb-sounding receiver. It captures 4-bit I/Q samples at 20.48 Msps,
decimates them by ten in a fifth-order CIC filter and hands each 2.048 Msps
sample to four correlator slots, one for each occultation in view. Each
slot correlates against a C/A replica for the direct ray and for the ocean
specular point, and finished intervals leave on a 32-bit AXI4-Stream. The
behaviour is defined in the Caerleon-ROC Functional Specification, and the
ports, registers and record format in Caerleon-ROC Ports and Registers.

The block is implemented in IHP SG13G2 at 140 MHz as two levels. The slot
partition is hardened once and placed four times, and the top holds the
shared logic, the two coefficient SRAMs and the through bus. The block
contains ten SRAMs and 78,953 placed cells, 15,801 in each slot and
15,749 at the top (run s04). This is the planned size. A first cut of
77,000 cells counted logic and flops alone and left out buffers, clock
and reset trees, hold cells, ties and diodes. Release 1.0 held 102,280
cells. The register clock gates of section 12 took out most hold
multiplexers, and the logic and buffer counts fell with them. The cells
of each level by class are given in Caerleon-ROC Sizes and Margins,
section 8.3, where the sizes and margins quoted here are derived.
Release 1.4, with the saturation flag and the spare cells of section
7.4, holds 80,979 placed cells (run s08), and release 1.6 holds 80,459
(run s11).

2. Levels and Names
===================

The names in the following table are used as written by the constraints,
the limits and the layout scripts.

==========================  ===================================================
Item                        Name
==========================  ===================================================
Top level                   ``caerleon_roc``
Slot partition              ``roc_slot``
Slot instances              ``u_slot0`` (north-west), ``u_slot1`` (north-east),
                            ``u_slot2`` (south-west), ``u_slot3`` (south-east)
Modes                       ``func`` (test_mode 0, scan_en 0),
                            ``shift`` (test_mode 1, scan_en 1)
Clocks                      ``clk_core``, ``clk_adc``, ``pclk``, ``clk_sys``,
                            ``test_clk``
Slot clock and reset ports  ``clk``, ``rst_n``
Sizing parameter            ``DIRECT_LAGS`` = 4, chosen from 4 to 12 in run
                            r02, set as the module default of ``roc_slot``
==========================  ===================================================

3. Clocks and Modes
===================

The block has four functional clocks and a test clock, and every clock is
asynchronous to every other. They are listed in the following table with
their setup uncertainty, which is 3% of the period.

==========  =========  ===========  ================  ===========================
Clock       Frequency  Period (ns)  Uncertainty (ns)  Source and root
==========  =========  ===========  ================  ===========================
clk_core    140 MHz    7.142        0.214             North pin, root at the spine
                                                      centre, one root gate for
                                                      each slot
clk_adc     20.48 MHz  48.828       1.465             South pin with the samples,
                                                      root in the south stub,
                                                      stops when the front end
                                                      is off
pclk        50 MHz     20.0         0.6               North pin, root in the
                                                      north stub
clk_sys     100 MHz    10.0         0.3               West pin, root in the west
                                                      third of the spine
test_clk    25 MHz     40.0         1.2               North pin, mux at each
                                                      functional root, shift only
==========  =========  ===========  ================  ===========================

Hold uncertainty is 50 ps for every clock, and OCV is 5% early and late on
cells and nets. Setup is signed off at the slow corner (1.08 V, 125 C,
maximum RC) and hold at the slow and fast corners (fast is 1.32 V, -40 C,
minimum RC).

In shift mode each functional root selects test_clk through a clock-mux
wrapper, every slot root gate is forced open and every asynchronous reset
is held inactive by test_mode. Only test_clk is defined in that mode.

4. Reset Domains and Sequencing
===============================

Every reset asserts asynchronously and is released by a two-flop
synchronizer wrapper in its domain's own clock. The coefficient SRAM path
takes the core reset through two clk_core flops (Caerleon-ROC Functional
Specification, section 8.2). The domains are listed in the following table.
The effect of each reset, alone or with others, is given in the
Caerleon-ROC Functional Specification, sections 8.1 and 8.2.

============  ===========================  ==============  =====================
Domain        Source                       Clock           Release synchronizer
============  ===========================  ==============  =====================
APB           presetn                      pclk            North stub
Sample front  rst_adc_n                    clk_adc         South stub
Shared core   rst_core_n                   clk_core        Spine centre
Slot n        core reset or SLOT_RUN bit   gated clk_core  Inside the slot, at
                                                           its port end
Through bus   rst_sys_n                    clk_sys         Spine, west third
============  ===========================  ==============  =====================

Each toggle crossing (the sample crossing and the register bridge) has a
half in each clock. A half sees a two-flop synchronized copy of the other
domain's reset, and no other flop of the half is cleared by that reset. The
copy arrives before any toggle change can, because the toggle passes three
flops. The sample front's copy of the core reset is also cleared by the
core reset, so that it asserts while clk_adc is stopped. The crossings'
held-sample and held-command flops have no reset.

A slot is stopped and restarted by roc_clk_rst in the order given in
Caerleon-ROC Ports and Registers, section 4. A stopping slot finishes
every accepted sample, drains, and then its root gate closes and its raw
reset is asserted. A restart opens the gate, waits two clock edges and
releases the raw reset. The slot's one synchronizer sits at its port end,
and its output reaches every slot flop through a balanced buffer tree in
one clk_core cycle, with no register stage after it and a release skew of
at most 0.6 ns. The planned restart takes 16 of the permitted 48 core
cycles, and the testbench measures 22 (run b01).

5. Units
========

5.1 Top units
-------------

The top holds the shared logic listed in the following table.

=================  ==================  ========================================
Unit               Clock               Function
=================  ==================  ========================================
roc_adc_capture    clk_adc             I/Q input registers at the south pins
roc_cic            clk_adc             Five integrators, decimation by ten,
                                       five combs, per-stage truncation to
                                       8-bit I and Q
roc_sample_cdc     clk_adc, clk_core   Held sample with a toggle request
roc_sample_bcast   clk_core            Sample index and epoch marks on smp\_
roc_coef_store     clk_core            Two 256x64 SRAMs, APB write path,
                                       epoch fetch onto coef\_
roc_drain_arb      clk_core            Burst round robin over the four drn\_
                                       streams onto res\_
roc_apb_slave      pclk                APB decode
roc_reg_bridge     pclk, clk_core      Toggle handshake into the core registers
roc_regs           clk_core            Global and per-slot registers, sticky
                                       counters
roc_clk_rst        all                 Test clock muxes, slot root gates, reset
                                       synchronizers, slot stop and restart
roc_thru_bus       clk_sys             Two register stages on 145 bits, at one
                                       third and two thirds of the die width
=================  ==================  ========================================

5.2 Slot units
--------------

Each decimated sample passes two stages in the slot. The front stage (F)
updates the model, the carriers and the code once per sample, with its
arithmetic time-multiplexed. The map stage (M) then makes a fixed 64-cycle
pass over the map SRAMs. The units are listed in the following table.

============  =====  ==========================================================
Unit          Stage  Function
============  =====  ==========================================================
slot_model    F      Four cubic polynomials by forward differencing (direct and
                     specular code delay, direct and specular Doppler)
slot_carrier  F      Carrier NCOs integrating Doppler to phase, sine and cosine
                     table, mixers for the direct ray and four Doppler bins
slot_code     F      Two C/A generators and code NCOs, delay lines of
                     DIRECT_LAGS and 32 taps
slot_direct   F      DIRECT_LAGS complex accumulators in flops, with a held copy
                     for each waiting bank
slot_map      M      Read-modify-write engine on two 256x32 two-port SRAMs,
                     bank rotation, drain reads
slot_drain    M      Record assembly through a 16-word FIFO onto drn\_
slot_ctrl     none   Sample sequencing, interval count, start and stop, status
============  =====  ==========================================================

5.3 Slot pipeline and map schedule
----------------------------------

A sample reaches a slot every 68.36 core cycles on average and never sooner
than 67. M starts a fixed number of cycles after the sample arrives, at
least F's worst latency at an epoch boundary, so every sample sees the same
delay. F hands its results to M through a double-buffered register set.

In cycle c of a pass (0 to 63) both macros handle lag c mod 32 of local
Doppler bin c div 32, so macro 0 covers bins 0 and 1 and macro 1 covers
bins 2 and 3. Port A reads in cycle c and port B writes the sum in cycle
c + 3, which keeps the read and the write of one cycle on different words.
The next read of a word comes with the next sample. The first sample of
each interval writes without reading, so no clearing pass is needed and no
stale or unknown word is ever added.

The drain reads one word of a waiting bank in every cycle in which the
pass leaves a port free, port A first, and in every cycle while no pass
runs. Both ports are busy in 61 cycles of a pass, so a sample period of S
cycles gives S - 61 reads. It reads macro 0 before macro 1, in record
order. Between the slot and roc_drain_arb, drn_valid is
a push and drn_ready a permission, as given in Caerleon-ROC Ports and
Registers, section 5.2. A stop takes effect at a sample boundary, every
accepted sample finishes, and an interval with no sample sends no record.

6. Memories
===========

Every memory sits behind a wrapper, with A_DLY and B_DLY tied to 1, the
BIST ports tied inactive and the bit masks tied to write every bit. The
instances are listed in the following table.

=========================  ==================================  ===============  =====
Instance                   Macro                               Size (um)        Count
=========================  ==================================  ===============  =====
u_slotN/u_map0, u_map1     RM_IHPSG13_2P_256x32_c2_bm_bist     702.83 x 136.97  8
u_coef0, u_coef1           RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 x 118.78  2
=========================  ==================================  ===============  =====

Each map macro holds four banks of 64 words. Each coefficient SRAM holds
six epoch entries of 16 words for each of its two slots (u_coef0 serves
slots 0 and 2, u_coef1 slots 1 and 3).

At the slow corner the map macro's clock-to-output is 5.25 ns to 5.55 ns,
so every read-data bit is captured by a flop at its pin with no logic
between. The output pin drives at most 0.064 pF. Input hold is up to
1.05 ns at the slow corner and 0.40 ns at the fast corner, and is met with
delay cells. All signal pins lie on Metal2 along the bottom edge, and the
macros block Metal1 to Metal4 only.

7. Floorplan
============

7.1 Outline
-----------

The die is 3,100.80 x 1,406.16 um, about 2.2 times as wide as tall. The
slots sit in two rows, north and south of an east-west spine 189.00 um
(50 rows) tall that holds the shared logic, the coefficient SRAMs, the
clock and reset roots and the through bus. A stub of top logic 196.80 um
wide between the two slots of each row joins the spine to the pins of
that edge, and gives room for the 185 north pins. Each slot is 1,450.08 x
604.80 um. Its width is two map macros and a 40 um channel, and its
height is a macro, its 40 um halo and 111 rows of 3.78 um (419.58 um).

The outlines were refitted to the gated netlists with four direct lags
for release 1.1. A slot's rows hold its scan-inserted netlist of
315,600 um2 at a starting utilization of 52.0% (run s04). Synthesis
builds the slot at its medium effort and the top at its high effort. The
top's scan-inserted netlist fills 53.9% of the 540,699 um2 of free rows of
the spine and stubs at the start, within the floorplan check's window of
54.0 +- 0.5 (run s17).
The first-cut estimate of this plan, made from assumed cell areas before
synthesis, was a slot of about 1,450 x 620 um and a die of about 3,020 x
1,420 um. The specification's die-area limits now follow the refitted
outlines, 877,100 um2 for a slot and 4,360,300 um2 for the top, in place
of release 1.0's 975,700 um2 and 4,826,500 um2. The refitted outlines
take 877,008 um2 and 4,360,221 um2 (run s04).

The floorplan is shown below (north up, coordinates in um).

::

    0                       1,452      1,649                  3,101 um
    +---------------------------+------+---------------------------+  1,406
    | [   u_map0   ][  u_map1  ]|      |[  u_map1  ][   u_map0   ] |
    |                           |north |                           |
    |        u_slot0 (R0)       | stub |       u_slot1 (MY)        |
    |                    ports >|      |< ports                    |
    +---------------------------+------+---------------------------+    798
    |[    u_coef0    ]  stage 1   roots  stage 2  [    u_coef1    ]|
    |nav_in >                                            > nav_out |
    +---------------------------+------+---------------------------+    609
    |                    ports >|      |< ports                    |
    |        u_slot2 (MX)       |south |       u_slot3 (R180)      |
    |                           | stub |                           |
    | [   u_map0   ][  u_map1  ]|      |[  u_map1  ][   u_map0   ] |
    +---------------------------+------+---------------------------+      0 um

7.2 Placement
-------------

The slot is placed R0 at north-west, MY at north-east, MX at south-west and
R180 at south-east. Its two map macros lie side by side along its outer
edge, with their pins facing the spine, a 40 um channel between them and a
40 um halo below them. The F logic, the map lanes and the drain fill the
rows between the macros and the spine edge. The slot's ports lie on its
spine edge within the 600 um nearest the stub, so every slot faces the
spine centre and none faces a coefficient SRAM. Every slot port except
clk, rst_n and the test ports is registered within 50 um of its pin.

The coefficient SRAMs lie at the two ends of the spine, against its north
side and 40 um from the die edge, with a 40 um keep-out along their pin
edge and at their inner end. Stage 1 of the through bus sits at about one
third of the die width and stage 2 at about two thirds. The clock and
reset roots, roc_regs and roc_drain_arb lie at the spine centre. Plain
channels between slots stay under 30 um.

7.3 Pins
--------

Pins are grouped by interface on the edges listed in the following table.

=====  =========================================================  =====
Edge   Interfaces                                                 Pins
=====  =========================================================  =====
North  APB, result stream, clk_core and rst_core_n, test          185
South  ADC samples, clk_adc, rst_adc_n                            10
West   Through bus in, clk_sys, rst_sys_n                         147
East   Through bus out                                            145
=====  =========================================================  =====

7.4 Spare cells
---------------

Both levels carry groups of spare cells for metal-only ECOs. Each group
holds the cells listed in the following table in three abutting rows,
with the flops in the middle row.

=========================  ======================================  =====
Cell                       Kit cell                                Count
=========================  ======================================  =====
Scan flop with reset       sg13g2_sdfrbp_1                         2
Clock leaf driver          sg13g2_buf_4 (slot), sg13g2_inv_4       1
                           (top)
NAND2, NOR2, inverter      sg13g2_nand2_1, sg13g2_nor2_1,          2 each
                           sg13g2_inv_1
AND2, OR2, XOR2, MUX2,     sg13g2_and2_1, sg13g2_or2_1,            1 each
A21OI, O21AI               sg13g2_xor2_1, sg13g2_mux2_1,
                           sg13g2_a21oi_1, sg13g2_o21ai_1
Buffer                     sg13g2_buf_4                            1
Ties                       sg13g2_tielo, sg13g2_tiehi              4, 1
=========================  ======================================  =====

The clock leaf driver is the master that the tree builder gives most
leaves at each level. Every signal input of a group is tied and every
output is open. The flops' reset, data and scan inputs take a low tie, so
the flops are held in reset and stand on no scan chain. The NAND and AND
inputs take the high tie and all other inputs a low one, so each group
offers both constants. A tie drives at most eight inputs, the kit's
fanout limit. Ties, tie nets and the spare gates are held against repair.
The flops are not held, because the tree builder stops on a held flop.

The flops' clock pins join the ungated clk_core net when the groups are
placed: the slot's clk port net, and at the top the output of the
clk_core test mux, ahead of every clock gate. The tree builder then makes
them sinks of ungated leaves, like the level's own ungated registers. In
shift mode test_clk reaches them through the same mux.

The power-grid step places the groups, after the macros and the grid and
before scan and placement, as fixed cells. Groups lie on lanes spaced
evenly over the rows, each at the free place for three rows nearest its
point, clear of placement blockages, fences and fixed cells. The lanes of
each level are listed in the following table, with the largest distance
from a row site outside a blockage to the nearest group's centre, which
must not exceed 150 um.

=====  ==========================================================  ======  ========
Level  Lanes                                                       Groups  Farthest
=====  ==========================================================  ======  ========
Slot   Two lanes of eight along the rows, one in each half         16      139.2 um
Top    One in the row column at each end of the spine, three in    22      140.3 um
       the rows under each coefficient SRAM's keep-out, eight
       across the middle of the spine and three up each stub
=====  ==========================================================  ======  ========

A group of 16 spares and 5 ties takes 312 um2 in a slot and 308 um2 at
the top. The starting utilization of section 7.1 counts the design's
cells alone, and the spares add 4,993 um2 (0.8 points) in a slot and
6,786 um2 (1.3 points) at the top. Spare cells are named
spare_gNN_KIND_K, ties spare_gNN_tie_K and tie nets spare_gNN_tie_net_K,
and the flow and the own checks find them by this prefix. The power-grid
step writes spares.rpt beside each level's databases. The sign-off's
structure check finds no constant output or unread input among the
spares, whose outputs drive no net, and it refuses an allowance that
matches no finding, so its configurations name none for them.

8. Power Grid
=============

The grid of each level is listed in the following table. A single supply
pair (VDD and VSS) feeds the whole block, and the SRAM pins VDD!,
VDDARRAY! and VSS! join it.

=====  ==========  ==========  =================================================
Level  Layer       Direction   Use
=====  ==========  ==========  =================================================
Slot   Metal1      horizontal  Rails along the standard-cell rows
Slot   Metal5      horizontal  Straps over the map macros, crossing their Metal4
                               supply pins
Slot   TopMetal1   vertical    Straps over the whole slot, which are its supply
                               pins
Top    Metal1      horizontal  Rails in the stubs and the spine
Top    Metal5      horizontal  Straps over u_coef0 and u_coef1, crossing their
                               Metal4 supply pins
Top    TopMetal1   vertical    Straps over the stubs and the spine
Top    TopMetal2   horizontal  Straps over the whole die that join the slots'
                               TopMetal1 pins and are the block's supply pins
=====  ==========  ==========  =================================================

The static IR drop of 3% per rail is shared as 2.0% inside a slot and 1.0%
at the top, because the two drops add. No DC electromigration violation is
allowed. A TopMetal2 line wider than 5 um keeps 5 um from any neighbour
that runs beside it for over 50 um (the kit's TM2.bR), in straps and rings
alike.

9. Routing Layers
=================

The signal layers of each level are listed in the following table.

=====  ==================  ====================================================
Level  Signal layers       Notes
=====  ==================  ====================================================
Slot   Metal1 to Metal4    Metal5 and TopMetal1 are kept for the grid
Top    Metal1 to Metal5    Crosses a slot on Metal5 away from its macro straps,
                           and a coefficient SRAM on Metal5
=====  ==================  ====================================================

10. Timing Budgets
==================

The budgets in the following table hold at the slow corner with OCV and
uncertainty. Each is derived in Caerleon-ROC Sizes and Margins, section 10.

============================  ==================================================
Path                          Budget
============================  ==================================================
Map read                      0.6 ns from the macro's DOUT to its capture flop,
                              without any macro clock lead
Map read-modify-write         One cycle from the DOUT register through the
                              add and saturation to the write register
Result stream                 3.7 ns each way across about 700 um from the
                              spine centre to the north pins
Through bus                   Pin to stage 1 in 5 ns, stage 1 to stage 2 in
                              10 ns, stage 2 to pin in 5 ns, each about 1,030 um
Slot boundary                 Half a period on each side, all slot ports
                              registered
clk_core insertion            5.1 ns from the pin, 2.4 ns in the top tree to a
                              slot port and 2.7 ns inside a slot
clk_core skew                 0.6 ns across every sink, slots and macros
                              included
Other skew                    0.5 ns in each other domain and across the whole
                              test_clk tree in shift mode
Macro clock lead              At most 0.1 ns ahead of the slot's flops
Macro input hold              Up to 1.05 ns at slow and 0.40 ns at fast, met
                              with delay cells
Slot reset release            One clk_core cycle from the synchronizer to every
                              slot flop, release skew at most 0.6 ns
============================  ==================================================

Both levels meet these budgets in the sign-off run s04 and in the
clock-tree, reset-tree and flat timing checks of the same layouts. The
results are given in section 14.4 and in Caerleon-ROC Sizes and Margins,
section 10.

11. Clock Tree Plan
===================

clk_core enters at the north pin, runs down the north stub to the root at
the spine centre and passes the test mux there. Four root gates in
roc_clk_rst drive one branch each to the clk port of a slot, at the slot's
port end. The four branches are balanced, so the slot ports see the same
arrival. The top's own clk_core registers are delayed to meet the slots'
registers within the skew limit.

Inside a slot the tree runs from the clk port to the register clock gates
of section 12, to the ungated registers and to the map macros, and on from
each gate to the registers behind it. The tree builder balances the gated
and ungated branches, so the slot tree's share of the skew includes the
gate level. The top's register gates sit at the level of the slot root
gates.

The 0.6 ns clk_core skew is shared out as listed in the following table,
with the values measured at the slow corner in run s04. The same
allocation holds test_clk to 0.5 ns in shift mode.

==============================================  ==========  ==================
Share                                           Skew (ns)   Measured (ns)
==============================================  ==========  ==================
Slot tree, across the flops of one slot,        0.2         0.155
register gates included
Macro clock pins ahead of the slot's flops      0.1         0.070
Top tree, across the top's own flops            0.2         0.219
Total, every clk_core sink                      0.5         0.364
==============================================  ==========  ==================

The first three figures come from the clock-tree check of each level and
the total from the flat timing check, which times all 17,757 clk_core
sinks with the slots included (Caerleon-ROC Sizes and Margins, section
10.6). The top's own flops exceed their share by 0.019 ns. The skew over
every sink, which the 0.6 ns limit binds, stays at 0.364 ns. The clock
reaches the four slot clock ports 0.994 ns to 0.998 ns after the pin.

The map macros' clock pins hang from the slot tree above the register
gates, so they would lead the gated registers by about a gate delay. The
clock-tree step therefore puts a buffer in front of each of the four
macro clock pins of a slot (flow/lib/trees.tcl), which holds the lead
under 0.1 ns. The lead adds to the map read budget but is not needed by
it, and the delay cells at the macro inputs are sized for hold with no
lead.

clk_adc, pclk and clk_sys each get their own tree from their root, held to
0.5 ns of skew. In shift mode test_clk reaches every functional root
through its mux. The test_clk branches to the pclk, clk_adc and clk_sys
muxes carry delay that matches the clk_core tree, so the whole test_clk
tree stays within 0.5 ns and the scan port registers sit near its mean
arrival.

In releases 1.4 and 1.5 the coefficient store's output registers, the
word of each SRAM and the 4-bit word index, sat behind one clock gate,
u_coef_store.u_gate_coef. Its 132 registers spanned x = 343 to 2,699 um
along the spine and were reached 2.431 to 2.561 ns after the pin at slow
in release 1.4's layout. Their coef_data bits at the east end were the
top's latest sinks of both clk_core and test_clk, and over trial
placements the test_clk skew ranged from 0.29 to 0.57 ns against the
0.5 ns limit (run r10). The store's capture registers sat behind one gate
too, u_gate_capture, with 128 registers next to both SRAMs' outputs. From
release 1.6 each SRAM half of both groups has its own gate with the same
enable, as listed in the following table, so no gated subtree of the
store spans more than half the spine.

============================  =================  ========  =========
Gate                          SRAM               Slots     Registers
============================  =================  ========  =========
u_coef_store.u_gate_capture0  u_coef0, west end  0 and 2   64
u_coef_store.u_gate_capture1  u_coef1, east end  1 and 3   64
u_coef_store.u_gate_coef0     u_coef0, west end  0 and 2   68
u_coef_store.u_gate_coef1     u_coef1, east end  1 and 3   68
============================  =================  ========  =========

Each output half holds its SRAM's 64-bit word and its own copy of the
4-bit index. The function does not change, and the top's clock-gate count
rises by two. With the output gate alone split, the capture registers
became the latest sinks, 0.37 ns later once routed than the tree step had
estimated, so their gate is split as well (run r11).

The split alone left the top's flops 0.28 to 0.36 ns apart once routed,
because the tree step underestimated the long nets of the gated subtrees
whose registers follow slot ports along a slot edge. The tree step and the
routing step's repairs therefore estimate wires by the extraction rules,
with the extraction's cut resistances, and clock nets route on Metal3 to
Metal5. The SRAMs' clock pins hang from the root tree above the register
gates, so each gets buffers in the tree step until it no longer leads the
registers' mean by more than 0.05 ns. In shift mode the tree step left the
adc, APB and system domains 0.14 to 0.23 ns ahead of the core domain at
the slow corner, so their muxes' test clock inputs are delayed to the core
domain's mean arrival. The trial builds and their figures are in run r11.

The routed arrivals of single gated subtrees can come out up to 0.15 ns
later, against the others, than the tree step estimates, so the top's ECO
stage balances the top's own clk_core registers on its own extraction
after routing. It resizes the tree's buffers and inverters one step at a
time, up on the paths to the latest registers and down on those to the
earliest, aiming at a spread of 0.15 ns, with the latest register no
later, the SRAM lead within 0.07 ns and no new slew or load fault. Cells
that also feed an SRAM or a slot stay as built, and a resized cell that
legalization would move more than 10 um keeps its old size and place.
Each of up to three rounds is judged on a new extraction and taken back
unless it narrows the spread without worsening the other clock figures.
On main's layout the top's own flops spread 0.157 ns at the slow corner
(run s17).

From release 1.6 the project's own clock-tree check holds three figures
at the slow and the fast corner, tighter than the specification's limits
of 0.6 ns for clk_core and 0.5 ns for test_clk, which stand. The top's
own flops must stay within their 0.2 ns share of the clk_core skew, the
macro clock lead within 0.1 ns, and the test_clk skew over every sink in
shift mode within 0.35 ns. The sinks that each figure counts are given
in Caerleon-ROC Sizes and Margins, section 10.6. A miss stands in
signoff/pending with its figure.

12. Clock Gating
================

Most registers of a slot load once per sample or once per interval, and
most top registers load on a register write or a drain word. Such a
register group is clocked through its own clock gate, so that it sees
clock edges only in the cycles in which it loads. The gate is the
roc_clock_gate wrapper, a latch-based integrated clock gate with a test
enable. The gated registers lose their hold multiplexers, since a closed
gate holds them.

12.1 Gated groups
-----------------

A group is gated when it has at least 16 flops and loads in well under
half of the workload's cycles. A gate's own clock and latch power equal
those of about three flops, so a smaller group saves little. The
smallest gated groups are the two 8-bit sample registers of a slot,
which are gated together (16 flops). Every flop behind a gate loads in
each cycle in which the gate is open: a group is a parallel load, a
shift chain or a rotating ring, and where one word of a group loads at a
time (the coefficient ring, the held lags, the record information and
the drain FIFO) each word has its own gate. The slot's groups are listed
in the following table, with the workload duty of each gate's enable as
measured in run p02 (for a group of several gates, that of one gate).

==================  =====  ====================================  ============
Slot group          Flops  Gate enable                           Duty
==================  =====  ====================================  ============
Coefficient input   68     coef_valid at the port                0.004
Sample input        16     smp_valid at the port                 0.015
Polynomial ring     1,360  step, or coefficient load of the      0.213
                           element; one gate per element (85)
Carrier front       16     sample accepted                       0.013
Carrier increments  64     step start, NCO sequence              0.013, 0.080
Carrier phases      160    run start, NCO sequence               0.067
Mixer products      48     NCO sequence                          0.067
Mixer outputs       90     mixer valid                           0.067
Hand-off to map     90     take                                  0.013
Code indexes        84     step start, fold and power sequence   0.013, 0.146
Delay lines, taps   72     run start, chip step, take            0.013
Direct lags         128    direct step                           0.053
Held direct lags    384    hold, one gate per entry (128 each)   0.0002
Record information  81     enqueue, one gate per entry (27)      0.0002
Drain FIFO          528    push, one gate per entry (33 each)    0.004
Drain output        33     pop                                   0.058
==================  =====  ====================================  ============

The map stage stays on the slot clock. Its capture, addend and write
registers load in 64 of every 68 cycles of a sample, so a gate would save
nothing there. The configuration inputs (cfg_*) follow their ports every
cycle and have no load condition, and the run control, status and
sequence counters are small.

The top's groups are listed in the following table, with their duty
from run p02, taken as for the slot. Together
they hold 2,255 of the top's 3,559 flops behind 66 gates.

======================  =====  ===================================  ======
Top group               Flops  Gate enable                          Duty
======================  =====  ===================================  ======
Drain buffer entries    1,056  that entry's write; one gate per     0.006
                               entry (32 gates of 33)
Drain input words       132    the slot's drn_valid; one per slot   0.047
Global words            119    accepted write of EPOCH_LEN,         0.005
                               COEF_LO, COEF_HI, SCRATCH
Register response       33     command valid                        0.012
Slot CFG words          192    accepted write of CFG_INTERVAL or    0.0005
                               CFG_BIN_STEP (4 slots)
Start epochs            128    the slot's first flag                0.0005
Sticky counters         256    clear or count (8 counters)          0.0005
Coefficient capture     128    read pipeline, stage 1, one gate     0.006
                               per SRAM half (2 gates of 64)
Coefficient output      136    read pipeline, stage 2, one gate     0.007
                               per SRAM half (2 gates of 68)
Sample broadcast        75     incoming sample valid                0.012
======================  =====  ===================================  ======

The global words' figure is that of COEF_LO and COEF_HI. EPOCH_LEN and
SCRATCH open in 0.0005 of the cycles.

Only clk_core registers are gated. The clk_adc, pclk and clk_sys domains
together carry under 1 mW at the workload (run p01), and the through bus
keeps its two plain register stages.

The capture registers of the sample crossing and of the register bridge
are not gated. Their held data are taken under an enable that follows a
synchronizer, and these crossings keep the enable multiplexer in front of
the destination register that was signed off in release 1.0, rather than
move the qualifier onto a clock gate.

12.2 Placement in the clock tree
--------------------------------

A slot's gates take the slot's clk port, which is already behind the
slot's root gate at the top, so a gated slot register sits two gates
below the clk_core pin. The top's gates take clk_core behind the test
multiplexer, at the same level as the slot root gates. Each gate is
placed by the placer among the registers that it drives, and the clock
tree is built below each gate as well as from the root to the gates and
the ungated registers. The gate adds about 0.2 ns of insertion at the
slow corner, which the tree builder balances against the ungated
branches. The insertion budget from a slot's clock port is 2.7 ns, and
the 0.6 ns clk_core skew still covers every slot and top register.

12.3 Enable timing
------------------

The gate enable is formed in the cycle before the load and is captured
by the gate's latch at the rising edge. The gate's clock pin is reached
one subtree earlier than the registers behind it, about 0.2 ns at the
slow corner, so the enable path has that much less time than a
register-to-register path. Most enables are shallow decodes of run
control and pointers. Four come from ports: coef_valid and smp_valid at
the slot, and drn_valid and the slot's first flag at the top. Their
receiving side keeps the port budget of section 10.5 less the gate's
clock lead. The top's register write enables follow the register
bridge, whose path into the register file is the top's worst setup path
in release 1.0 (+0.408 ns), so the write decode is watched at each
stage. The sign-off times each gate's setup and hold at the slow and
fast corners, and the flow repairs them with the other paths. scan_en
is held constant in both modes, like the scan flops' own enable pins, so
its path to the gates is not timed. It changes only between shift and
capture.

12.4 Test
---------

The test enable of every register gate is scan_en. In shift, scan_en is
high and every gate is open, so every chain shifts on test_clk. In
capture, scan_en is low and the functional enables apply, so a gated
register captures only when its enable is true. The slot root gates keep
test_mode as their test enable and stay open in both shift and capture.
The gate latches are not on a chain. A stuck enable shows only in a
capture pattern.

12.5 Stop, drain, clock stop, reset and restart
-----------------------------------------------

The gates change nothing in the order of these steps. At a stop the slot
closes its partial interval and the drain groups load as records are
read, each behind its own enable. When the slot is idle its root gate
closes, and with the slot clock held low each register gate's latch
follows its enable, which settles as the run control goes quiet. The
slot reset then clears every slot register, gated or not, because the
reset is asynchronous and needs no clock. At restart the root gate opens
with the reset still asserted, and the enables take the values of the
cleared run control, which hold every group's gate closed except those
that load on a port's valid. The reset release reaches every slot
register in one clk_core cycle as before, since the reset tree does not
pass through the clock gates. Every register that the function reads is
loaded before its first use in a run, as section 8.1 of the
specification states, so the first load through a gate follows the
same schedule as before.

The top's gated registers with a reset value that a port or register
shows (the configuration words, sticky counters, start epochs, the
coefficient output word and the sample broadcast's counters) have their
gate held open while the core reset is asserted. The asynchronous reset
clears them without a clock in the circuit, but a simulation that starts
with the reset already low sees no reset edge and needs the clock edges
to apply it. These registers are then clocked at the release edge with
their load value at D, as every ungated register is, so the core reset's
removal check covers them. The slot's gated registers are all loaded
before their first use, so their gates stay closed in reset.

13. Scan Plan
=============

The block has 30 scan chains, listed in the following table. Each chain
holds at most 1,000 flops and stays within one functional clock tree. A
chain that must cross trees does so through a lockup latch, and no chain
ends on the first stage of a synchronizer.

========  =====  ===================================  ========
Chains    Count  Registers                            Clock
========  =====  ===================================  ========
0 to 23   24     Slot n on chains 6n to 6n+5          clk_core
24 to 26  3      Top clk_core registers               clk_core
27        1      Capture, CIC, sample crossing half   clk_adc
28        1      APB slave, pclk half of the bridge   pclk
29        1      Through bus                          clk_sys
========  =====  ===================================  ========

The flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement, so scan_out is tied low in the
RTL. scan_en is driven through a buffer tree. Shift runs at 25 MHz with
every reset held off and every slot root gate open.

14. Verification Plan
=====================

14.1 Testbench runs
-------------------

The self-checking top-level testbench is written from the Caerleon-ROC
Functional Specification and compares every record with the Python
reference model. Its runs, selected by a plusarg, are listed in the
following table. test=workload and test=xstart also run in the four-state
simulator.

====================  ==========================================================
Run                   Case
====================  ==========================================================
test=workload         Sustained run on 32-sample intervals, timed by the
                      sample clock and failed at 100,000 core cycles or more,
                      each slot stopped and restarted twice while the rest
                      run. Outputs bit-exact with the model, no slot output
                      unknown after restart, and every full record's drain
                      within the drain model's. Prints FIGURE lines
                      map_cycles_per_sample, dropped_samples and
                      restart_cycles
test=backpressure     The workload with res_tready low in 25% of cycles. An
                      assertion checks that no slot ever holds three waiting
                      banks. One slot then drains three held records back
                      to back with a slowed front, each judged by the drain
                      model
test=allclose         All four slots close an interval on the same sample. A
                      backlog of three records a slot, a slow drain whose
                      bursts must rotate and hold 16 words, and START_EPOCH
                      at the end
test=xstart           Map SRAM models start unknown. Starts at epoch length 100
                      with interval 32, and at interval 48 with a long epoch.
                      The first two records after each start equal the model
test=cubic            An epoch with a non-zero cubic Doppler term, carrier
                      phase checked at the last sample and across the boundary
test=resets           Each reset alone at 250 ns, at each core-cycle offset of
                      a sample period at both transfer-toggle levels (69 x 2
                      at 7.142 ns, 79 x 2 at 6.25 ns) and in each APB phase,
                      with clk_adc running and stopped, then an access in the
                      first cycle after release. A last core reset after
                      every slot has run and restarted brings each slot
                      register back to its reset value, the sticky counters
                      included
test=reset_all        All resets together at 250 ns from a random start state.
                      Core resets with every slot running, mid-record and in
                      the cycle where the slots fold a code index
test=frontoff         clk_adc stops in the middle of a record, then every slot
                      is stopped, reaches idle and restarts within 48 cycles
test=overrun          Slot 1 overruns before its first stop (res_tready held
                      low). The sticky counts survive its reset and the
                      FIGURE lines report the loss. A third bank closes
                      while a record waits with its direct lags unsent.
                      SAMPLE_IDX past 65,535 and an epoch of 68,000 samples
                      on a fast front
test=stopmid          Stops at every phase of an interval, including an empty
                      interval and a complete one, and 74 stops that meet
                      every cycle of a map pass and each direct-lag step
test=regs             Reset values, access types, every writable bit, ignored
                      CFG writes, counter clear against increment, unlisted
                      addresses, accesses during core reset, resets held low
                      in test mode
test=vectors          Word-for-word comparison with records generated by the
                      Python reference model
====================  ==========================================================

All twelve runs pass, from zero, all-ones and random start states (run
b02). In the release run s06 they pass on the RTL in 28.2 s of simulation
at the top, and on the synthesized and final netlists of both levels from
all-ones and three seeded random start states.
The mutant and coverage results of runs b04 and s06 are listed in the following
table against the sign-off command's bars. The toggle figure counts the
rise and fall of every bit over the twelve runs (make coverage-toggle).

==============  ==============  ==============  ===========  ===========  ===========
Level           Mutants caught  Control logic   Lines        Branches     Toggles
==============  ==============  ==============  ===========  ===========  ===========
Bar             85%             70%             90%          90%          release 1.1
caerleon_roc    27 of 30        18 of 20        99.2%        99.2%        91.7%
roc_slot        29 of 30        19 of 20        100%         100%         95.0%
==============  ==============  ==============  ===========  ===========  ===========

The design's own testbench alone, which is what binds at a release,
catches 27 of 30 slot mutants and 18 of 20 in its control logic. The
slot bench drives roc_slot at its own ports and counts in CI. A long run,
make long-test, takes 100,024 samples into an epoch of the reset length
with every record compared, in about 7.5 minutes on one core. Run b04
lists every survivor of two mutant draws with the test that catches it
or the argument that no port sequence can show it.

14.2 Model tests
----------------

The model tests (tests/model) check the reference model against exact
arithmetic. They cover the polynomial precision over a full epoch of
2,048,000 samples and the carrier phase continuity across epoch boundaries.

14.3 Own scripts
----------------

The project's own scripts cover what the sign-off command does not measure.
They are listed in the following table.

=================================================  ========================
Script                                             Runs in
=================================================  ========================
Floorplan and scan targets (check_floorplan.tcl)   CI (placed), make signoff
Scan shift simulation through every chain          make signoff
Four-state reset check of the control outputs      make signoff
Flat timing across the hierarchy                   make signoff
Clock insertion and skew per domain and mode       make signoff
Reset-tree report per domain, both corners         make signoff
TM2.bR spacing and electromigration                make signoff
Slot testbench at the partition's ports            make signoff
No interval close after a direct-lag step (proof)  make signoff
Toggle coverage of the RTL over the twelve runs    make signoff
Long run of 100,024 samples                        make long-test
=================================================  ========================

Every script passes on the final layouts of both levels (make checks,
runs s04 and s06). The clock-tree and reset-tree figures are given in Caerleon-ROC
Sizes and Margins, section 10.6.

The floorplan check holds the placed design and the flow's settings to the
utilization, keep-outs, pin sides, macro orientations, scan chains and
routing layers of this plan. It also checks that no slot pin lies within a
coefficient SRAM's x-span, halo included, and that the grid reaches every
SRAM supply pin through Metal5. On the spare groups of section 7.4 it
holds the group count, the full set and ties of each group, the distance
to the nearest group, the flops' clocks and that no spare flop is on a
chain. make signoff runs it on the routed layouts too, where each spare
flop must hang from an ungated leaf.

14.4 Sign-off
-------------

The required sign-off tool is the installed ``signoff`` command, configured
for ``roc_slot`` and for ``caerleon_roc``. ``make signoff`` rebuilds both
levels from a clean checkout to GDS, runs the sign-off command at each
level and then the scripts above. The design is signed off when one such
run passes at every level and the scripts pass. CI runs the lock, design
and testbench checks, the flow through global placement of the slot
partition, the equivalence of that netlist with the RTL in the
equivalence checker, the early sign-off check of each level and the
floorplan check.

Both levels are signed off. In run s04 the sign-off command ran whole on
the routed slot and then on the routed top, from the layouts of commit
f844e90, and gave SIGNOFF PASS at both levels. The scripts of section
14.3 passed on the same layouts (make checks). The release run s06 of
release 1.2 rebuilt the same layouts from a clean checkout, with the
stronger testbench, and passed again. The main results are listed in the
following table.

==============================  ======================  ======================
Result                          roc_slot                caerleon_roc
==============================  ======================  ======================
Setup slack, slow               +0.954 ns (map          +0.712 ns (register
                                read-data capture)      bridge to roc_regs)
Hold slack, fast                +0.091 ns (map macro    +0.105 ns (scan data
                                input)                  input in the
                                                        coefficient store)
Router violations, DRC          0, 0                    0, 0
Static IR drop                  0.034% (0.407 mV)       0.047% (0.559 mV)
Power, workload at typical      14.39 mW                64.77 mW, slots
                                                        included
Mean clock latency at the       1.391 ns                2.607 ns
port registers, slow
Clock skew at the level's own   0.149 ns                0.331 ns
registers
Clock slew at typical           58.6 ps                 69.0 ps
Placed cells                    15,801                  15,749
==============================  ======================  ======================

The top's latency is the report's clock_latency_ns, which is the
test_clk arrival in shift mode. clk_core reaches the top's port registers
at 2.439 ns on average. The flat timing check across the hierarchy gives
a worst setup slack of +0.509 ns at slow and a worst hold slack of
+0.072 ns at fast. The ECO stage that each level runs after routing is
recorded in runs/r07_eco_stage.rst, and the workload power of the gated
layouts by group in runs/p02_gated_power.rst.

15. Saturation Flag
===================

Header bit 31 is the saturation flag of the Caerleon-ROC Functional
Specification, section 5.5. It came into release 1.3 as a functional ECO
on release 1.2's layout, and release 1.4 has it in the RTL, so both
levels are built with it from synthesis. The change is confined to the
slot, and the slot's ports do not change.

15.1 Logic
----------

slot_map keeps one flag for each of the four banks. Every write of a pass
(the cycles with write_load) updates the flag of the pass's bank: a write
of an interval's first sample clears it, and any later write whose
in-phase or quadrature sum clamps in either macro sets it. slot_direct
keeps one flag for the accumulating interval on the step clock, cleared
by the steps of the first sample and set by a step that clamps lag 0's
sum, and copies it with the lags into the held entry at the close.
slot_drain puts the OR of the held entry's flag and the bank's flag into
bit 31 when it builds the header.

The bank flag is read with the header. The close comes at cycle 64 of
the last pass and the last sum at cycle 66, and the drain builds the
header at cycle 69 at the earliest, so every clamp of the interval is in
the flag by then. Because the flag stays with its
bank, it is cleared by the first write of the interval that next uses the
bank, rather than when it is read. A bank is used again only after its
record has been read, or after its interval was discarded, so no record
reads a flag of another interval. A stop closes only after the front and
map stages are idle, so both flags hold the last counted sample.

The flag logic adds eight flops to the slot, as listed in the following
table.

===================================  =====  ===============================
Register                             Bits   Clock
===================================  =====  ===============================
u_map.saturated                      4      clk_core
u_direct.saturated                   1      direct step gate
u_direct.held_saturated              3      held-entry gates
===================================  =====  ===============================

15.2 Release 1.3
----------------

Release 1.3 (commit 16103e2) added the flag by a scripted stage on
release 1.2's final slot database, which joined 41 new cells to the
adders' existing saturation selects and routed them on Metal1 to Metal4,
with its own sign-off configurations (run e01). Its patches, stage and
configurations are kept only in that commit. Release 1.3 is rebuilt by
checking out that commit and running make signoff there.

15.3 Verification
-----------------

Every testbench run compares bit 31 of every header with the model.
Phases of test=allclose, test=backpressure and test=stopmid and of the
slot bench make each case of the flag happen: a clamp in each lane and
direction, in a direct lag only and in a map word only, sums that end
exactly on a limit, a clamp in an interval's last sample and a clean
interval after it, stops around a clamped interval's end, a discarded
clamped interval, a slot restart after a clamp, and direct flags that
differ between the held entries. They are listed in
runs/b05_saturation_bench.rst. check-discard-sweep sweeps a stop over
every cycle around a discarded clamped interval, outside the sign-off's
time budget. Four planted faults of the flag (a flag that never clears,
a flag given to the next interval, a misjudged clamp boundary and a
wrong held-entry read) are in both sign-off configurations.

16. Timing Views
================

Every timing step of the flow reads at each corner the same cell and SRAM
Liberty files and the same extraction rules as the sign-off's timer. The
cell views are the flow platform's, one revision older than the kit's own.
The kit's newer revision gives each input pin a capacitance range whose
upper end is 10 to 13% above the pin's capacitance, and setup analysis
loads each stage with that upper end, so a deep path read up to 0.28 ns
worse in the flow than in the sign-off. The SRAM views are the kit's,
byte for byte the sign-off's run-time copies. The final parasitics of
each level are extracted from the written DEF by the open timer's own
extractor with the kit's rules, as the sign-off extracts them, and the
final timing reads them before the constraints, because the port budgets
take their reference register from the clock arrivals. compare-timing
holds the flow's final slack to the sign-off's (run r09).

17. Release 1.6
===============

Release 1.6 is silicon revision 3, the base of the next full mask set,
and rebuilds both levels from RTL. Release 1.5's change is part of the
top's RTL. The capture register forms x_q as the complement of adc_q
(Caerleon-ROC Functional Specification, section 2.1), and ID reads
0x524F4303 (Caerleon-ROC Ports and Registers, section 3). The function is
therefore release 1.5's bit for bit, the revision byte aside. The
coefficient store's output and capture gates are split by SRAM (section 11), which
changes no function. The slot's RTL does not change, so the slot is
rebuilt byte for byte as release 1.4's.

17.1 Sources
------------

The top's RTL is release 1.4's with release 1.5's RTL change applied, the
revision byte set to 3 and the store's gates split. The testbench and the
model take release 1.5's bench and model changes in the same way, with
two differences only. The vector files are written again by the
generator at their own paths in tests/cases/, and the expected ID is
0x524F4303. No run, phase, seed or check of release 1.5's testbench is
dropped or weakened. Run b08 shows the difference between the folded
bench and release 1.4's bench with release 1.5's patch applied, which
holds only those lines.

Release 1.5's planted faults and survivor answers move to the
configuration of ``caerleon_roc``, each written again against the folded
RTL. Its fault that left ID bit 0 at 1 is the correct design at
revision 3, so two faults take its place, which leave the revision at
0x02 (bit 0 at 0) and at 0x01 (bit 1 at 0).

The outline, pins and pin order, macro and slot places and orientations,
halos, power grid and spare groups stay as in release 1.4, because chip
integration holds them, and the die-area goals stay.

Until the release, the lock holds the level limits, the slot's RTL and
the wrappers (rtl/slot, rtl/lib), and the slot bench and scoreboard
package (tb/roc_slot_tb.sv, tb/roc_sb_pkg.sv), with tb/pending ``*``. At
the release the whole RTL and testbench are locked again as the frozen
design of revision 3. A later release that changes the RTL states how
revision 3 is rebuilt from its commit.

17.2 Sign-off
-------------

make signoff rebuilds both levels to GDS, writes the hand-off views to
build/handoff/, signs off the configurations listed in the following
table with their planted faults, and runs every own check. The limits do
not change.

=============  ==========================  ==================================
Level          Configuration               Limits
=============  ==========================  ==================================
roc_slot       signoff/roc_slot.toml       roc_slot.limits.toml, locked
caerleon_roc   signoff/caerleon_roc.toml   caerleon_roc.limits.toml, locked
=============  ==========================  ==================================

17.3 Release 1.5
----------------

Release 1.5 (commit 2a9a12d) was a metal-only ECO on release 1.4's routed
top, in which eight spare cells carried the same change and only Metal1
to Metal5 and Via1 to Via4 changed (run e02). Its patches, its ECO stage,
its configuration ``caerleon_roc_eco``, the record of release 1.4's
layouts with its generator, and the GDS XOR by layer are kept only in
that commit. Release 1.5 is rebuilt by checking out that commit and
running make signoff there. A later metal-only ECO takes these scripts
from it and writes the record of its own base.

17.4 Scoping at 160 MHz
-----------------------

For a later release that raises clk_core, the flow's timing is run
again on the release layouts with clk_core at 6.25 ns (160 MHz) and 3%
uncertainty, at the slow corner with OCV, at both levels and flat. It
reports the worst setup paths grouped by unit and by start and end point
with the count of failing endpoints, recovery and removal on every reset
(the one-cycle slot reset release among them), and the clock-gating
checks of the slot root gates and of the store's four gates, each beside
its figure at 7.142 ns. It is an analysis only and changes nothing in
release 1.6 (run t01).

18. Testbench at Any clk_core Period
====================================

A 160 MHz speed grade of revision 3 runs the same RTL with clk_core at
6.25 ns. The testbench was written at 140 MHz, so before it is locked for
that grade it must hold at any period from 6.25 to 7.142 ns, with the
RTL locked and nothing else of the design changed. A sample period is
68.4 core cycles at 7.142 ns and 78.1 at 6.25 ns.

- The rst_adc_n and rst_core_n sweeps of test=resets cover every
  core-cycle offset of a sample period, ceil(SAMPLE_NS / period) of them
  (69 at 7.142 ns, 79 at 6.25 ns), at both levels of the transfer toggle,
  and fail on an offset that no reset reached.
- Each full record's drain is judged against a cycle model of the drain
  and the arbiter built from Caerleon-ROC Functional Specification,
  sections 2.3 and 6.1 to 6.3, and Caerleon-ROC Ports and Registers,
  sections 5.2 and 5.3, run on the run's own samples, stops and
  res_tready. A record may finish one cycle after the model, for a first
  synchronizer flop that resolves late.
- test=workload is timed by the sample clock and fails at 100,000 core
  cycles or more. Its settling tail ends at sample 953, near 96,000 core
  cycles at 6.25 ns, and test=backpressure keeps its tail to sample 1,000.
- Stimulus points that count core cycles against the sample period (the
  stop counts and edge-stop targets of test=stopmid, the start lead and
  the running-slot reset of test=reset_all, the slot bench's reset) are
  derived from the period, and the overrun case's refill word is shown to
  reach its case at both periods by a bench check and its planted fault.

make bench-period writes each level's design description, limits and
configuration with clk_core at BENCH_PERIOD (6.25 ns by default) under
build/period/, runs the sign-off's design and bench groups on both levels
and the slot bench at that period, and make faults-period runs the
faults check there. Both run in make signoff, and the bench at 6.25 ns
runs in CI. The committed design descriptions and limits keep 7.142 ns
for release 1.6.
