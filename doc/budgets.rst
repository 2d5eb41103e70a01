.. ----------------------------------------------------------------------------
.. budgets.rst
.. Derivation of the main sizes and margins
.. ----------------------------------------------------------------------------

====================================
Caerleon-ROC Sizes and Margins
====================================

1. Map Schedule
===============

A decimated sample leaves the CIC filter every ten clk_adc cycles, so the
mean spacing in core cycles is::

    140 MHz / 2.048 MHz = 68.359 core cycles per sample

The sample crossing passes its toggle through three flops, and the first
can resolve an edge one cycle late. Two samples are 68 or 69 whole cycles
apart, so with this jitter the detected spacing P lies between 67 and 70
cycles. The map pass takes 64 cycles, which leaves at least 3 cycles at the
shortest spacing.

Port A is busy in cycles 0 to 63 of a pass and port B in cycles 3 to 66.
Each port is therefore free for P - 64 cycles in every sample period::

    shortest spacing  67 - 64 = 3 free cycles per port
    longest spacing   70 - 64 = 6 free cycles per port
    mean              68.359 - 64 = 4.36 free cycles per port

The read-modify-write of word w starting in cycle c runs over four clock
edges, listed in the following table.

======  ===================================================
Edge    Step
======  ===================================================
c       Port A takes the read address
c + 1   DOUT is captured by the flop at the macro pin
c + 2   The saturated sum enters the write register
c + 3   Port B takes the write
======  ===================================================

Within a pass every cycle addresses a different word, so the write in cycle
c, of the word read in cycle c - 3, never meets the read of that cycle. The last write of a pass
falls in cycle 66, before the next pass can start in cycle 67. Word w is
read again with the next sample, at least 67 cycles after its read, which
leaves 64 cycles after its write.

2. Banks
========

Each map macro has 256 words of 32 bits. One interval needs 32 lags for
each of the macro's two Doppler bins::

    32 lags x 2 bins           = 64 words per bank
    256 words / 64 words       = 4 banks per macro

Word (b, l) of bank k lies at address 64k + 32 (b mod 2) + l. One bank
accumulates and up to three wait for the drain. An interval is discarded
only when it closes while three banks wait, and section 3 gives the stream
stall that this allows.

3. Drain Rate and Stream Share
==============================

A record holds a header, the direct lags and the map words. DIRECT_LAGS
is 4 (run r02)::

    1 + DIRECT_LAGS + 128 = 1 + 4 + 128 = 133 words

The header and the direct lags come from flops. The 128 map words come
from the two macros, 64 from each. The drain reads one map word in each
cycle in which a port is free, port A first and port B only when the pass
holds port A (Caerleon-ROC Functional Specification, section 6.3). Port
A is busy in counts 0 to 63 of a pass and port B in counts 3 to 66, so
both are busy for 61 cycles of each sample period::

    reads per sample period, 140 MHz     68.359 - 61 = 7.36
    reads per sample period, 160 MHz     78.125 - 61 = 17.13

The pass of an interval's first sample reads nothing, and its sample
period leaves port A free throughout. Without it, one bank takes::

    140 MHz, mean spacing        128 / 7.36 = 17.4 sample periods
                                 17.4 x 68.359 = 1,189 core cycles
    140 MHz, shortest spacing    128 / (67 - 61) = 21.3 sample periods
    160 MHz, mean spacing        128 / 17.13 = 7.5 sample periods
    no samples                   128 core cycles

The header and the four direct lags need no map read, so the drain time
does not depend on DIRECT_LAGS. At 32-sample intervals a bank closes
every 32 sample periods, so even the 140 MHz figure frees each bank
within 0.55 of an interval, and at most one bank waits while the stream
flows.

Four slots at 32-sample intervals share the result stream::

    interval, 140 MHz           32 x 68.359 = 2,187.5 core cycles
    interval, 160 MHz           32 x 78.125 = 2,500 core cycles
    words per interval          4 x 133 = 532 words
    stream share, 140 MHz       532 / 2,187.5 = 24.3%
    stream share, 160 MHz       532 / 2,500 = 21.3%

With res_tready low in 25% of cycles the stream still takes a word in 75%
of cycles, 75 / 24.3 = 3.1 times the need. The arbiter grants bursts of
at most 16 words, so no slot waits for a whole record of another.

The shares are averages. When the four slots drain at once, each reads
up to 17.13 words a sample period at 160 MHz, 68.5 words together against
78.1 stream cycles, less one cycle between bursts and the bursts that end
early on an empty buffer. The stream then sets the drain time as much
as the maps do, and more so with res_tready low in a quarter of the
cycles. Neither the map figure nor a stream figure alone
bounds a record's drain, so the testbench takes its drain limit from a
model of the drain, the arbiter and the run's own res_tready, cycle by
cycle, built from the functional specification's sections 6.1 to 6.3 and
Caerleon-ROC Ports and Registers, sections 5.2 and 5.3.

A slot discards an interval when a fourth interval closes before the
oldest waiting bank has drained. If the stream stops just as bank A
closes, the third interval after it closes 3 x 2,187.5 = 6,562.5 cycles
later, and bank A needs about 1,189 cycles of reads once words flow
again::

    stall allowed at 32-sample intervals   6,562.5 - 1,189 = 5,373 cycles
                                           5,373 / 140 MHz = 38 us
    stall allowed at 2,048-sample intervals
                                3 x 2,048 x 68.359 - 1,189 = 419,000 cycles
                                           419,000 / 140 MHz = 3.0 ms

4. Coefficient Ring
===================

Each slot keeps six epoch entries of 16 words of 64 bits (four polynomials
of value and three differences), and each SRAM serves two slots::

    6 epochs x 16 words x 2 slots = 192 of 256 words

At an epoch boundary each SRAM reads 16 words for each of its slots. Both
SRAMs run in parallel, slots 0 and 1 first and then slots 2 and 3::

    16 words x 2 slots = 32 read cycles per SRAM

Every word must reach its slot within 40 core cycles of that slot's
smp_valid, which leaves 8 cycles for the SRAM read and the registers on
coef\_. An APB coefficient write that meets a fetch waits for it, at most
32 cycles. The shortest epoch (16 samples) lasts 16 x 68.359 = 1,094
cycles, far more than one fetch.

5. CIC Word Widths
==================

The filter has N = 5 stages, decimation R = 10, differential delay M = 1,
input width Bin = 4 bits and output width Bout = 8 bits. The register
growth and the full width are::

    N log2(RM) = 5 x log2(10) = 16.61 bits
    N log2(RM) + Bin = 16.61 + 4 = 20.61, so 21 bits at the first integrator
    bits dropped at the output  B(2N+1) = 21 - 8 = 13

The bits dropped at each stage follow Hogenauer's rule. The truncation
noise of the output has variance 2^(2 B(2N+1)) / 12, and each of the 2N
earlier stages may add at most 1/(2N) of that noise at the output::

    B(j) = floor( B(2N+1) + 0.5 log2(1/12) + 0.5 log2(6/N) - log2 F(j) )
         = floor( 13 - 1.792 + 0.132 - log2 F(j) )
         = floor( 11.339 - log2 F(j) )

F(j)^2 is the sum of the squared impulse response from stage j to the
output. For integrator k it is taken from (1 + z^-1 + ... + z^-9)^(6-k)
times (1 - z^-10)^(k-1) at 20.48 MHz, and for comb k from
(1 - z^-1)^(6-k) at 2.048 MHz. The results are listed in the following
table. They equal the per-stage table of the Caerleon-ROC Functional
Specification, section 2.2. The rule gives a negative value at the first
integrator, which keeps all 21 bits.

=============  ===========  ==========  =======  =======
Stage          F(j)^2       log2 F(j)   B(j)     Width
=============  ===========  ==========  =======  =======
Integrator 1   4.325e8      14.344      0 (-4)   21
Integrator 2   4.914e6      11.114      0        21
Integrator 3   1.604e5      8.646       2        19
Integrator 4   8,450        6.522       4        17
Integrator 5   700          4.726       6        15
Comb 1         252          3.989       7        14
Comb 2         70           3.065       8        13
Comb 3         20           2.161       9        12
Comb 4         6            1.292       10       11
Comb 5         2            0.500       10       11
Output         1            0           13       8
=============  ===========  ==========  =======  =======

The gain of the filter is (RM)^N / 2^13 = 10^5 / 8,192 = 12.21. A
full-scale input of -8 gives -97.7, well inside the 8-bit output.

6. Polynomial Precision
=======================

6.1 Separate binary points
--------------------------

Each polynomial is stepped over an epoch of N = 2,048,000 samples. The
words of the four orders have separate binary points, 21 bits apart, as
given in the Caerleon-ROC Functional Specification, section 4.1::

    P   85 bits, weight 2^-53
    D1  85 bits, weight 2^-74
    D2  85 bits, weight 2^-95
    D3  64 bits, weight 2^-95

Errors below are in units of 2^-32, the weight of bit 0 of the coefficient
word P. Each truncating step (x >>> 21) loses less than one unit of the
accumulator it feeds, and the D2 step is exact::

    P step, after N steps     N x 2^-53 / 2^-32 = 2,048,000 / 2^21 = 0.98
    D1 step, after N steps    N(N-1)/2 x 2^-74 / 2^-32 = 2.10e12 / 2^42 = 0.48
    D2 step                   0
    total, worst case         1.45 units of 2^-32

A truncation error is always of one sign, so 1.45 units is also the bound
on the drift. The rounding of each coefficient word by the software adds
at most half its own unit, carried through the epoch as listed in the
following table.

=====  ==============  ============================  ================
Word   Unit            Growth over N samples         Error (2^-32)
=====  ==============  ============================  ================
P      2^-32           1                             0.50
D1     2^-53           N = 2.05e6                    0.49
D2     2^-74           N(N-1)/2 = 2.10e12            0.24
D3     2^-95           N(N-1)(N-2)/6 = 1.43e18       0.08
=====  ==============  ============================  ================

The value therefore stays within about 1.5 units of 2^-32 of the cubic
given by the words, and within about 2.8 units of the exact cubic. For a
code delay that is 6.4e-10 chips. For a Doppler it is 6.4e-10 cycles per
sample, or 1.3 mHz. The carrier NCO takes bits 52:21 of the Doppler
accumulator and drops the lower bits, which loses less than 2^-32 cycles
per sample, or N x 2^-32 = 4.8e-4 cycles of phase over an epoch.

6.2 One binary point
--------------------

With all four words sharing the least significant bit q of a 64-bit word,
the rounding of D3 (up to q/2) is summed N(N-1)(N-2)/6 times into P::

    error   N^3 / 12 = (2.048e6)^3 / 12 = 7.2e17 q
    range   2^64 q = 1.84e19 q
    ratio   7.2e17 / 1.84e19 = 3.9% of the 64-bit range

Where the word spans the 1,023 chips of the code, that is 40 chips of
delay. Where it spans one cycle per sample (2.048 MHz), it is 80 kHz of
Doppler. The separate binary points of section 6.1 remove this error.

7. Restart Count
================

A restart runs from the APB write to STATUS.READY. The planned count is
listed in the following table.

==============================================  ======
Step                                            Cycles
==============================================  ======
Register bridge, pclk to clk_core               4
Root gate opens                                 1
Two clock edges before the release              2
Slot synchronizer                               2
Release tree to every slot flop                 1
Slot initialization                             4
Status back to roc_regs                         2
Total                                           16
==============================================  ======

The limit is 48 core cycles, which leaves 32 cycles of margin. The
workload run of the testbench measures 22 cycles at the block's ports
(run b01), which is an upper bound on the count above and still leaves
26 cycles of margin.

8. Outline
==========

The outline of each level follows from its macros and from the cell area
of its scan-inserted netlist at the starting utilization. Utilization
counts the standard-cell area over the free row area, which is the core
less the macros, their halos and the keep-outs. Rows are 3.78 um tall and
sites 0.48 um wide, and the core keeps one row (3.78 um) and four sites
(1.92 um) from each edge of the die. The outlines below were refitted
for release 1.1 to the gated netlists with four direct lags, and their
figures are those of run s04.

8.1 Slot
--------

The two map macros lie side by side along the slot's outer edge with a
40 um channel between them::

    width     2 x 702.83 + 40 + 2 x 1.92 = 1,449.50 um
              rounded up to 3,021 sites, 3,021 x 0.48 = 1,450.08 um
    core      1,450.08 - 2 x 1.92 = 1,446.24 um wide

The macros keep a 40 um halo below their pin edge, so the macro row takes
136.97 + 40 = 176.97 um, which fits in 47 rows. The scan-inserted netlist
with its register clock gates holds 315,600 um2 in 12,118 cells, about
26.0 um2 a cell. At the starting utilization of 52%::

    free area needed   315,600 / 0.52 = 606,900 um2
    row height         606,900 / 1,446.24 = 419.7 um, so 111 rows (419.58 um)
    slot height        (1 + 111 + 47 + 1) x 3.78 = 160 x 3.78 = 604.80 um

The row count is the nearest whole one rather than the next one up,
because the floorplan check holds the starting figure to half a point of
its target. Checked at this outline::

    free row area      111 x 3.78 x 1,446.24 = 606,813 um2
    utilization        315,600 / 606,813 = 52.0%

8.2 Top
-------

The die is two slots and the north stub wide, and two slots and the spine
tall. The stub is 196.80 um (410 sites) wide to hold the 185 north pins
(section 9), and the spine is 50 rows tall::

    width     2 x 1,450.08 + 196.80 + 2 x 1.92 = 3,100.80 um
    height    2 x 604.80 + 189.00 + 2 x 3.78 = 1,406.16 um
    aspect    3,100.80 / 1,406.16 = 2.2

The top owns the stubs and the spine. Each coefficient SRAM lies against
the north side of the spine, 40 um from the die edge, with a 40 um
keep-out along its pin edge and at its inner end::

    stubs               2 x 196.80 x 604.80 = 238,049 um2
    spine               3,096.96 x 189.00 = 585,325 um2
    SRAMs and keep-outs 2 x (784.48 x 118.78 + 824.48 x 40 + 40 x 118.78)
                        = 261,822 um2
    free area           238,049 + 585,325 - 261,822 = 561,552 um2

The rows cut at the edges of the slots and SRAMs take about 20,900 um2 of
this, and the floorplan check measures 540,699 um2 of free rows. The
scan-inserted top netlist with its register clock gates holds 293,700 um2
in 10,549 cells, about 27.8 um2 a cell, so it starts at 54.3% against the
check's window of 54% +- 0.5 (run s04).

The spine and stub sizes were chosen together. A spine of 49 rows, with
wider stubs to keep the starting utilization, put the lower edge of each
coefficient SRAM in an odd row. The fill beside the SRAM's lower
corner then broke the kit's minimum PWell width between NWells of
different nets (NW.b1), so the spine is 50 rows, which puts the edge in
an even row again.

A coefficient SRAM with its keep-out takes 118.78 + 40 = 158.78 um of the
spine's 189.00 um, which leaves 30.22 um (about 8 rows) beside it. The
slots abut the stubs and the spine, so there is no plain channel, and any
gap that the floorplan leaves stays under 30 um.

8.3 Cell count
--------------

Placed cells are the standard cells of the final layout, fillers, decap
and macros left out. The first cut of the plan counted only the logic and
flops of each level from areas assumed before synthesis, 16,000 cells for
a slot and 13,000 for the top, and so 77,000 for the block. The layouts
hold fewer logic cells and flops than that, and about 5,800 cells in a
slot and 6,700 at the top that the first cut left out. The planned size
is the count by class of run s04, listed in the following table. The
counts come from the final databases by the cell-class script (make
cell-classes).

=========================  =========  =========  =========================
Class                      roc_slot   Top        Recognised by
=========================  =========  =========  =========================
Logic                      6,170      5,478      Synthesis, not a buffer
Logic remapped by repair   73         29         Repair's remap names
Flops                      3,727      3,555      Sequential cells
Synthesis buffers          1,323      961        Synthesis buffers and
                                                 inverters
Repair buffers             2,116      3,608      Buffers added by
                                                 placement and routing
                                                 repair, port buffers
Clock tree                 835        956        Tree builder's cells on
                                                 clock nets, clock gates
Reset tree                 623        0          Tree builder's cells on
                                                 the slot reset
Hold cells                 268        689        Hold repair's cells
Antenna diodes             154        52         Diode cells
Tie cells                  508        421        Tie cells
Other                      4          0          No class above (the map
                                                 macros' clock buffers)
Placed cells               15,801     15,749
=========================  =========  =========  =========================

The block holds 4 x 15,801 + 15,749 = 78,953 placed cells, 2.5% over the
first cut. Logic and flops come to 9,970 cells in a slot and 9,062 at the
top, under the first cut's 16,000 and 13,000. The excess over the first
cut lies in the classes that it did not count, 5,831 cells in a slot (37%
of its placed cells) and 6,687 at the top (42%):

- Buffers from synthesis and repair, 3,439 in a slot and 4,569 at the
  top, where the long spine and stub nets take the most.
- The clock trees with the register clock gates, and the slot reset tree,
  which reaches every slot flop with 623 cells (Caerleon-ROC Functional
  Specification, section 8.1).
- Hold cells at the SRAM inputs and on short paths, and diodes.
- Tie cells, 508 in a slot and 421 at the top, where each of the 412
  tied pins of the coefficient SRAMs has its own.

Release 1.4 adds the eight flag flops of a slot and the spare groups,
and its layouts were built again with the sign-off's Liberty. Its counts
by class in run s08 are listed in the following table.

==========================  =========  =========
Class                       roc_slot   Top
==========================  =========  =========
Logic                       6,204      5,477
Logic remapped by repair    173        66
Flops                       3,735      3,555
Synthesis buffers           1,267      899
Repair buffers              2,127      3,727
Clock tree                  725        1,028
Reset tree                  792        0
Hold cells                  201        399
Antenna diodes              154        25
Tie cells                   508        421
Spare cells and their ties  336        462
Other                       8          0
Placed cells                16,230     16,059
==========================  =========  =========

The block then holds 4 x 16,230 + 16,059 = 80,979 placed cells, 1,806 of
them spares and their ties.

In area the support classes are smaller, because flops dominate. In a
slot flops take 67% of the placed cell area and the support classes 15%.
No function was cut or padded to reach a size. Four direct lags, the
smallest count allowed, came nearest the first cut at about 590 placed
cells a lag before the register clock gates (run r02). With the gates a
lag costs about 300 to 560 placed cells, and five lags would come 106
cells over a slot's 16,000 against 199 under with four (run r08). The
count stays at four, because a new record length belongs to a release of
its own.

9. Pin Edges
============

The pins of each edge are counted in the following table.

=====  ===========================================================  =====
Edge   Ports                                                        Pins
=====  ===========================================================  =====
North  APB (83), result stream (37), clk_core and rst_core_n (2),   185
       test (63)
South  clk_adc, rst_adc_n, adc_i, adc_q                             10
West   clk_sys, rst_sys_n, nav_in_data, nav_in_be, nav_in_valid     147
East   nav_out_data, nav_out_be, nav_out_valid                      145
=====  ===========================================================  =====

The north pins share the 196.80 um of the north stub. Metal2 and Metal4
run north-south at a pitch of 0.48 um, which gives 2 x 410 = 820 tracks,
so the pins take 23% of them. The west pins share the 189.00 um of the
spine. Metal3 and Metal5 run east-west at 0.42 um, which gives
2 x 450 = 900 tracks, so the pins take 16%. In the layout the north pins
are placed at a pitch of 0.96 um over 178 um, on Metal2 and Metal4 in
turn, and the west and east pins on Metal3 at 1.08 um over 159 um.

10. Timing Budgets
==================

10.1 Map read
-------------

The read data leave the macro 5.55 ns after its clock at most, and the
capture flop sits at the pin::

    period                               7.142
    setup uncertainty                  - 0.214
    clock-to-output with 5% OCV        - 5.83   (5.55 x 1.05)
    scan flop setup                    - 0.3
    derate on separate clock branches  - 0.2
    left for the DOUT wire and skew      0.6 ns

A macro clock lead of up to 0.1 ns adds to this figure, but the budget
does not depend on it. In the sign-off run s04 the worst setup path of
the slot at the slow corner is a read-data capture, from A_DOUT[17] of
u_map1 to its flop, with a slack of +0.954 ns.

10.2 Read-modify-write
----------------------

The add and saturation have one full cycle, 7.142 - 0.214 = 6.93 ns less
the flop overheads. The DOUT pins of one 16-bit half lie between x = 19.0
um and x = 284.2 um on the macro edge, a span of 265 um, and the matching
B_DIN pins lie within 10 um of them. The carry chain of one add therefore
runs along about 275 um.

10.3 Result stream
------------------

The stream ports carry a budget of 3.2 ns outside the block::

    7.142 - 3.2 - 0.214 = 3.7 ns each way

This covers the path between roc_drain_arb at the spine centre and the
north pins, about 95 + 605 = 700 um through half the spine and the north
stub.

10.4 Through bus
----------------

The stages sit at one third and two thirds of the die width, so each of
the three paths covers about 3,101 / 3 = 1,034 um::

    west pin to stage 1   10.0 - 5.0 - 0.3 = 4.7 ns
    stage 1 to stage 2    10.0 - 0.3 = 9.7 ns
    stage 2 to east pin   10.0 - 5.0 - 0.3 = 4.7 ns

Each figure still has to cover the clock-to-output and setup of the
registers.

10.5 Slot boundary
------------------

Each side of a slot port gets half a period, and each level closes its
side with its own uncertainty::

    half period            7.142 / 2 = 3.571 ns
    each side              3.571 - 0.214 = 3.357 ns
    flat path              2 x 3.357 + 0.214 = 6.928 ns
    spare at flat timing   7.142 - 6.928 = 0.214 ns

The slot registers every port within 50 um of its pin, so the slot side
uses little of its half.

10.6 Clock insertion and skew
-----------------------------

The clk_core insertion is split between the levels::

    2.4 ns top tree to a slot port + 2.7 ns inside a slot = 5.1 ns

The skew is shared out as follows::

    slot tree                      0.2 ns
    macro clock lead               0.1 ns at most
    top tree and top registers     0.2 ns
    total                          0.5 ns

This meets 0.6 ns for clk_core with 0.1 ns to spare, and 0.5 ns for
test_clk in shift mode. With the macro clocks 0.3 ns to 0.5 ns ahead,
only 0.1 ns to 0.3 ns would have been left for both trees in clk_core, and
at most 0.2 ns in shift mode.

From release 1.6 the project's own clock-tree check holds the top tree's
share and the macro lead at the top, and test_clk to 0.35 ns, at the
slow and the fast corner. Each figure is taken from the rising clock
arrivals at the sinks listed in the following table, measured from the
block's clock pin on the extracted layout. The check fails on a clock pin
that the rising edge does not reach, rather than leave it out.

=================  =======  ==========================================  =======
Figure             Bound    Sinks counted                               Mode
=================  =======  ==========================================  =======
Top's own flops,   0.2 ns   Spread over the clk_core registers of the   func
clk_core skew               top, spare flops included. The SRAM clock
                            pins, the slot clock ports and the sinks
                            inside the slots are not counted
Macro clock lead   0.1 ns   The mean arrival over the top's registers   func
                            less the earliest arrival at a clock pin
                            of u_coef0 or u_coef1, and in a slot the
                            same over its registers and map SRAMs
test_clk skew      0.35 ns  Spread over every register and SRAM clock   shift
                            pin of the top and every flop of the four
                            slots, placed by the slot's measured
                            insertion (clock-tree check), and over
                            every sink of the flat design, the slots'
                            map SRAMs included (flat timing check)
=================  =======  ==========================================  =======

The slot tree's share stays as above. The specification's limits stand,
0.6 ns for clk_core over every sink, slots and macros included, and
0.5 ns for test_clk, both judged by the flat timing check. The 0.35 ns
figure keeps 0.15 ns of the test_clk limit in hand against the change of
placement, which moved the top's skew by up to 0.2 ns in release 1.4's
trial builds (run r10).

The slot tree's share covers the register clock gates, which add a level
between the slot's clock port and most slot registers. The map macros'
clock pins stay above the gates, so each of them gets a buffer in the
clock-tree step to keep its lead under 0.1 ns.

The slot's trees were measured on its final layout in run s04, as listed
in the following table. The clock-tree and reset-tree checks are the
project's own scripts, run on the extracted layout.

===============================  ======  ======  ======  ==================
Figure                           Budget  Slow    Fast    Source
===============================  ======  ======  ======  ==================
clk_core insertion from the      2.7     1.467   0.611   Clock-tree check
slot's clock port (ns)
clk_core skew across the slot's  0.2     0.155   0.071   Clock-tree check
3,727 flops (ns)
Map SRAM clock lead over the     0.1     0.070   0.044   Clock-tree check
mean of the slot's flops (ns)
test_clk skew across the slot,   0.5     0.155   0.071   Clock-tree check
shift mode (ns)
Reset release skew over 3,725    0.6     0.235   0.102   Reset-tree check
reset pins (ns)
Worst recovery slack (ns)        >= 0    4.549   5.956   Reset-tree check
Worst removal slack (ns)         >= 0    1.457   0.539   Reset-tree check
===============================  ======  ======  ======  ==================

In the sign-off run s04 the mean clk_core arrival at the slot's 211 port
registers, from its clock port, is 1.391 ns at slow, 0.874 ns at typical
and 0.581 ns at fast. The run gives a clock skew of 0.149 ns and a worst
clock slew of 58.6 ps at typical. The slot's tree therefore uses about
1.47 ns of its 2.7 ns and 0.155 ns of its 0.2 ns of skew, and the macro
lead stays within its 0.1 ns.

The saturation-flag ECO of release 1.3 adds eight flops and three leaf
drivers to the slot's trees. On its layout the insertion is 1.311 to
1.486 ns at slow, a spread of 0.175 ns within the 0.2 ns share, 0.080 ns
at fast, and the reset reaches all 3,733 flops with a release skew of
0.236 ns (run s07).

Release 1.4 builds the slot with the flag flops and 32 spare flops on
its trees. The insertion is 1.306 to 1.470 ns at slow, a spread of
0.164 ns within the 0.2 ns share, 0.075 ns at fast, the macro lead is
0.048 ns, and the reset reaches all 3,733 flops with a release skew of
0.216 ns (run s08). The spare flops are held in reset by ties and are
not on the reset tree.

The top's trees were measured on its final layout in the same run, as
listed in the following table. The flat figures come from the flat timing
check, which times every sink of the top and the four slots together.

===============================  ======  ======  ======  ==================
Figure                           Budget  Slow    Fast    Source
===============================  ======  ======  ======  ==================
clk_core insertion from the      5.1     2.561   1.056   Clock-tree check
pin (ns)
clk_core from the pin to a       2.4     0.998   0.401   Clock-tree check
slot clock port (ns)
clk_core skew across the top's   0.2     0.219   0.114   Clock-tree check
2,831 flops (ns)
clk_core skew across all         0.6     0.364   0.148   Flat timing check
17,757 sinks (ns)
clk_adc, pclk, clk_sys skew      0.5     0.034,  0.011,  Clock-tree check
(ns)                                     0.011,  0.006,
                                         0.043   0.034
test_clk skew across all 18,481  0.5     0.364   0.148   Flat timing check
sinks, shift mode (ns)
Worst recovery slack, every      >= 0    0.938   4.615   Reset-tree check
top reset domain (ns)
Worst removal slack, every top   >= 0    0.855   0.301   Reset-tree check
reset domain (ns)
===============================  ======  ======  ======  ==================

The top's own flops spread over 0.219 ns at slow, 0.019 ns more than the
top tree's share. The 0.6 ns limit binds the skew over all 17,757
sinks, which is 0.364 ns.

The figures of the release 1.6 targets are listed in the following table
for release 1.5 (run s10) and release 1.6 (run s11), at slow and fast.
In release 1.5 the latest sinks of both clocks at the top were the
coefficient store's output registers at the east end of the spine, behind
the one gate that release 1.6 splits by SRAM (Caerleon-ROC Implementation
Plan, section 11).

================================  ======  ==============  ==================
Figure (ns)                       Bound   Release 1.5     Release 1.6
================================  ======  ==============  ==================
Top's own flops, clk_core skew    0.2     0.227, 0.171    0.162, 0.119
Macro clock lead at the top       0.1     0.183, 0.061    -0.046, -0.002
test_clk skew, every sink         0.35    0.380, 0.188    0.344, 0.168
clk_core skew, every sink         0.6     0.310, 0.188    0.344, 0.168
================================  ======  ==============  ==================

The test_clk figures are the flat timing check's. The clock-tree check,
which places the slots' flops by their measured insertion and leaves out
the slots' map SRAMs, reads 0.251 and 0.138 ns on release 1.6. The flat
figure at slow leaves 6 ps of the 0.35 ns target, with the slots' map
SRAM clock pins as the earliest sinks and the top's flops as the latest.

In the sign-off run s04 the mean clock latency at the top's port
registers is 2.607 ns, the report's clock_latency_ns, which is the
test_clk arrival in shift mode at slow. The mean clk_core arrival at the
top's 78 clk_core port registers is 2.439 ns at slow and 0.983 ns at
fast. The run gives a clock skew of 0.331 ns at the top's own registers
and a worst clock slew of 69.0 ps at typical.

10.7 Macro input hold
---------------------

The data at a macro input must arrive the hold time after the macro clock.
A lead of the macro clock reduces the delay that this needs, and the delay
cells are sized for no lead::

    slow corner   1.05 + 0.05 - lead = 1.10 ns to 1.00 ns
    fast corner   0.40 + 0.05 - lead = 0.45 ns to 0.35 ns

The derate on the clock branches that the flop and the macro do not share
comes on top. The clock-to-output of the launching flop counts towards
the delay. The inputs that need delay cells are the address, data and
enables of each port::

    map macros          8 x 2 ports x (8 + 32 + 3) = 688
    coefficient SRAMs   2 x (8 + 64 + 3) = 150
    total               838 at most

A port whose write inputs are tied needs fewer. In s04 the worst hold
slack of the slot at the fast corner is +0.091 ns, at a map macro input
(A_REN of u_map0).

10.8 Slot reset release
-----------------------

The release leaves the synchronizer at the slot's port end and must reach
every slot flop within one cycle::

    7.142 - 0.214 - recovery time = 6.93 ns less recovery

The farthest flop lies about 1,450 + 605 = 2,055 um away along the
routes. The release tree is balanced, with a skew of at most 0.6 ns. The
reset-tree check of the routed slot finds all 3,725 flops reached from
the synchronizer, every slot flop but the synchronizer's own two, and the
release at their reset pins 1.362 ns to 1.597 ns after the synchronizer
at the slow corner (3.026 ns to 3.261 ns after the clock edge), well
inside the cycle (run s04). Its skew and slacks are given in section
10.6.

10.9 Reset release of every domain
----------------------------------

The reset-tree check measures the release of each domain at its reset
pins, from the clock edge at the block's clock pin, and the worst recovery
and removal slack. Only the slot has a skew limit. The figures of run s04
at the slow and the fast corner are listed in the following table.

======  ======  ==============  =======  ===============  ===============
Domain  Pins    Release, slow   Skew,    Recovery, slow   Removal, slow
                and fast (ns)   slow     and fast (ns)    and fast (ns)
======  ======  ==============  =======  ===============  ===============
Slot    3,725   3.026 to 3.261  0.235    4.549, 5.956     1.457, 0.539
                1.238 to 1.340
Core    1,290   3.637 to 7.686  4.049    0.938, 4.615     1.171, 0.388
                1.438 to 3.013
ADC     323     2.038 to 4.412  2.374    43.642, 45.889   0.855, 0.301
                0.824 to 1.765
APB     46      2.031 to 2.448  0.417    17.428, 18.629   1.176, 0.417
                0.843 to 1.011
Sys     2       3.359 to 4.027  0.669    6.865, 8.666     1.762, 0.584
                1.365 to 1.605
======  ======  ==============  =======  ===============  ===============

The slot's release counts from the clock edge at the slot's clock port.
The core domain's wide spread does no harm, because recovery is met at
every one of its reset pins, so all of its registers leave reset at the
same clock edge.

11. IR Drop
===========

The drop inside a slot is measured from its TopMetal1 pins, and the top's
drop from the block's TopMetal2 pins to the slot pins and to its own
cells. The two add on the path to a slot cell, so the 3% limit is shared::

    slot   2.0%   (24 mV at the 1.2 V nominal supply)
    top    1.0%   (12 mV)
    total  3.0%   (36 mV)

The static drops of the sign-off run s04 are listed in the following
table. Each level takes ideal supplies at its own pins, and the top counts
each slot with the power of the slot's own run.

=====  =====  ========================  ==========  =====
Level  Limit  Static drop               Power (mW)  Run
=====  =====  ========================  ==========  =====
Slot   2.0%   0.028% VDD (0.335 mV),     14.39       s04
              0.034% VSS (0.407 mV)
Top    1.0%   0.047% VDD (0.559 mV),     64.77       s04
              0.036% VSS (0.429 mV)
=====  =====  ========================  ==========  =====

The sum on the path to a slot cell is at most 0.034 + 0.047 = 0.081% of
the supply, against 3.0%.

12. TopMetal2 Spacing
=====================

The kit's TM2.bR asks for 5.0 um between TopMetal2 lines where one is
wider than 5.0 um and they run side by side for over 50 um. Otherwise
the spacing is 2.0 um. The block's TopMetal2 straps run the whole width of
the die, 3,101 um, so every pair of neighbouring straps exceeds the 50 um
run. For straps of widths w1 and w2 with centres d apart::

    gap = d - (w1 + w2) / 2
    gap >= 5.0 um where w1 or w2 is above 5.0 um
    two 10 um straps: d >= 10 + 5 = 15 um

A ring line counts as a strap. At 5.0 um or less the 2.0 um spacing holds.
