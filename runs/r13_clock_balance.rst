.. ----------------------------------------------------------------------------
.. r13_clock_balance.rst
.. Top synthesized at high effort, and the clock balance of the ECO stage
.. ----------------------------------------------------------------------------

=========================================================
r13 Top at High Synthesis Effort, and the Clock Balance
=========================================================

1. Cause
========

Run s15 left one own target open: the top's scan-inserted netlist filled
54.51% of its free rows at the start, 0.01 points over the floorplan
check's window of 54.0 +- 0.5 (Caerleon-ROC Sizes and Margins, section
8.2). Run s16 took 636 um2 off the RTL mend and filled 54.39%, but its new
placement spread the top's own clk_core flops over 0.279 ns at slow
against their 0.2 ns share, where run s15's layout spread them 0.192 ns.
The top's builds of run r11 had ranged from 0.162 to 0.434 ns. A smaller
netlist therefore had to come with a flow that holds that spread whatever
the placement.

Every build here ran in a clone of its own, on the slot of run s15, with
four or eight threads.

2. Synthesis Effort
===================

Synthesis had built the top at its medium effort, which met the 7.142 ns
clock with 0.02 ns to spare by its own estimate. At high effort it meets
the same clock with 0.03 ns to spare, in 10,330 cells and 426,197 um2
(with the coefficient SRAMs), against 10,667 cells and 429,379 um2: 3,182
um2 less, in 9 s. The netlist of main's RTL then fills 53.9% at the start
(check-floorplan, 540,699 um2 of free rows). The slot stays at medium
effort, and its netlist is the same, byte for byte.

The top laid out from that netlist by the flow of commit 8c69b69 passed
every figure of check-clock-tree: its own flops spread 0.191 ns at slow
and 0.109 ns at fast, the SRAM clock lead was 0.059 ns and test_clk over
every sink 0.322 ns. The ECO stage's routed state read +0.617 ns setup
and +0.041 ns hold. The flop figure kept 9 ps of its share.

3. Where the Spread Comes From
==============================

The arrivals of run s16's layout at each top flop were listed from the
tree step's database, with that step's estimates, and from the final
layout with the sign-off extraction. Over all 2,881 flops the routed
arrival came 0.167 ns after the estimate on average, with a standard
deviation of 0.046 ns, from +0.078 ns on some ungated leaves to +0.314 ns
on the gated subtree of u_regs.u_gate_scratch (run s15's layout: +0.126
to +0.268 ns). That subtree runs from the gate, an slgcp_1, through three
inv_2 and an inv_4 to 16 scratch flops, and took 0.51 ns from the gate to
the flops once routed. The extremes of both layouts were single leaves:
two ungated leaves at the early end and two or three gated subtrees at
the late end. A balance at the tree step, on its estimates, cannot see
these errors, so the balance works on the routed layout.

4. Clock Balance on the Routed Layout
=====================================

The ECO stage of the top now resizes the clk_core tree's buffers and
inverters on its own extraction, before the repair rounds
(flow/lib/trees.tcl, flow/caerleon_roc/eco.tcl). The trials that led to
the committed form were run on the routed databases of run s16 and of the
top at high effort ("high" below), with finish, extraction and
check-clock-tree after each.

.. list-table:: Clock balance trials (own flops at slow, check-clock-tree)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Form
     - s16 (ns)
     - high (ns)
     - Other figures, remark
   * - Without balance
     - 0.279
     - 0.191
     - test_clk over every sink 0.289 and 0.322 ns
   * - One round; each trial timed only the registers below the cell;
       cells free to move in legalization
     - 0.170
     - round taken back
     - high: 0.196 ns predicted 0.149, routed 0.210; cells moved up to
       45 um and a leaf's new load slowed its siblings by 34 ps
   * - Up to three rounds; cells moved more than 2 um set back
     - 0.141 (flow)
     - 0.150
     - high: the latest flop 37 ps later, SRAM lead 0.097 ns, test_clk
       over every sink 0.357 ns against 0.35
   * - Latest flop no later, SRAM lead held, trials timed over the
       driver's whole branch, cells moved more than 10 um set back,
       registers within 10 ps of either end (commit 6855f8e)
     - 0.150
     - 0.157
     - s16: test_clk 0.228 ns, lead 0.062 ns, 17 cells resized; high:
       test_clk 0.302 ns, lead 0.058 ns, 8 cells resized

In the committed form each move sizes one cell one step: up on the paths
to the registers within 10 ps of the latest, down on those within 10 ps of
the earliest, where no register of the other end lies below the cell. A
move is timed at slow and fast over every register below the cell's
driver, since a new input load changes the cell's siblings too, and it is
kept where registers move into the window that the aim of 0.15 ns leaves
between the two ends, the latest register comes no later, the spread at
slow widens by 3 ps at most, the SRAM lead over the registers' mean stays
within 0.07 ns and no pin goes over a slew or load limit. Cells that
legalization then moves more than 10 um get their old size and place back
and are held, and the others are balanced again. Each round is judged on
a new extraction and taken back unless the spread at slow narrows, the
latest register at each corner comes no more than 5 ps later, the fast
spread stays within 0.2 ns and the lead within 0.08 ns. A first round
that the extraction takes back leaves the layout as routed, so the stage
never makes the figures worse than the layout it reads.

The clock tree's cells that also feed an SRAM or a slot are not resized,
so the slots' clock ports and the SRAMs keep their arrivals. In the
committed form the prediction of a round matched its new extraction
within a picosecond: 0.165 ns predicted and extracted on the high build,
0.150 ns predicted and 0.149 ns extracted on run s16's layout. On the
high build a second round found only moves that legalization would have
carried more than 10 um, and was taken back with nothing changed.

5. Result
=========

Commits 1030cc8 (synthesis at high effort) and 6855f8e (the clock
balance) go together into run s17, a sign-off of main from a clean
checkout. The slot's final DEF with the new flow library equals run
s15's (MD5 68c053d241c1), since the slot's ECO stage does not call the
balance.
