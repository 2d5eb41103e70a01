.. ----------------------------------------------------------------------------
.. s15_signoff.rst
.. Sign-off of main with the mended resets
.. ----------------------------------------------------------------------------

==============================================
s15 Sign-off of Main with the Mended Resets
==============================================

1. Run
======

A fresh clone of commit 93990e0 with an empty build folder and the
specification's lock beside it ran ``make signoff SO_OPTIONS=--record``
once on eight threads. The lock holds the level limits, the slot's RTL
and four library modules, 14 files. The target rebuilt both levels from
RTL to GDS, wrote the hand-off views, signed off ``roc_slot`` and then
``caerleon_roc``, ran every own check, and then the bench of both levels,
the slot bench and the planted faults of both levels at 6.25 ns. It took
98 minutes of wall time (5,884 s) and printed 395 PASS lines, and ended
with status 2, because two own targets failed:

- check-floorplan, at the top's start: the scan-inserted top fills 54.51%
  of its free rows, 0.01 points above the window of 54.0 +- 0.5 (Caerleon-
  ROC Sizes and Margins, section 8.2). Release 1.6's netlist filled
  54.25%; the mend added 1,399 um2.
- model-test: this machine had no pytest, which .ci/run installs and make
  signoff does not. Once it was installed, make model-test passed in the
  same clone (237 tests).

The other FAIL lines are the ten of check-clock-share-bad, whose planted
delay cell the clock-tree check must fail, and that target passed. The
verdict lines are listed below, and the lines of every sign-off check in
runs/excerpts/s15_signoff.txt.

::

  SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, record
  6.25 ns  bench roc_slot 15 of 15, caerleon_roc 19 of 19, slot bench seeds 1 and 2
  6.25 ns  faults roc_slot 12 of 12, caerleon_roc 36 of 36

The final DEFs equal those of run r12 in the working tree: the slot's
MD5 68c053d241c1 and the top's 9487ca798ee3. This is not a release, and
``--release`` was not run. Two earlier runs were stopped: s13, on commit
a24dd51, after both sign-offs had passed, when the hand-off view check
failed on an antenna diode at rst_sys_n (commit 11ec30b mends the check),
and s14, on commit a53e83f, in its flow, when the new mutant survivor 105
of run b11 called for a better test (commit 93990e0).

2. Figures
==========

The figures of main are listed in the following table beside release
1.6's (run s11).

=========================================  ================  ================
Figure                                     s11 (1.6)         s15 (main)
=========================================  ================  ================
Setup, slot, top, flat (ns)                +0.824, +0.749,   +0.862, +0.191,
                                           +0.705            +0.188
Hold, slot, top, flat (ns)                 +0.034, +0.028,   +0.071, +0.077,
                                           +0.028            +0.076
Recovery and removal, worst (ns)           +1.242, +0.375    +1.758, +0.264
Top's own flops, slow and fast (ns)        0.162, 0.119      0.192, 0.105
SRAM clock lead at the top (ns)            -0.046, -0.002    0.036, 0.037
test_clk, every sink, flat (ns)            0.344, 0.168      0.290, 0.119
clk_core insertion, pin (ns)               2.533             2.462
Placed cells, slot and top                 16,230, 15,539    16,428, 16,160
Cell area, slot and top (um2)              361,158, 342,031  364,976, 344,593
Static IR drop, slot and top (%)           0.032, 0.089      0.030, 0.044
Workload power, slot and block (mW)        14.79, 67.22      14.87, 67.56
Mutants, top, all and control (own bench)  27 of 30, 19/20   27 of 30, 19/20
Top survivors                              5, 6, 18, 97      5, 6, 18, 98
Mutants, slot, own bench (%)               86.7, 95.0        86.7, 95.0
Slot survivors                             7, 13, 103        7, 13, 104
Lines and branches, top (%)                99.25, 99.20      99.26, 99.21
Planted faults, slot and top               12, 26            12, 36
Testbench time, twelve runs, top (s)       28.82             38.95
Scan flops, top chains 24 to 29            3,559             3,562
=========================================  ================  ================

Top 98 and slot 104 are b09's 97 and 103, renumbered by new lines ahead
of them in the draw. Run s16 tried a smaller mend for the starting
utilization, and main keeps this run's layouts. The top's setup slack fell to +0.191 ns; its worst
path is the register read from u_reg_bridge.cmd_addr[3] to
u_regs.rsp_rdata[4], where an a22oi_1 drives 157 fF (run r12). The
workload power moved with the new layouts. runs/signoff.csv holds this
run's ``--record`` figures.

The own checks that the mended faults added pass on main's layouts and
RTL (runs/excerpts/s15_checks.txt): the top's scan shift with the reset
pins high and with them low moves all 30 chains, and the coefficient SRAM
reset check keeps every pin at its clock's edges and every word through
eight core resets. compare-timing reads the 20 worst endpoints of each
mode and corner within +0.005 ns (flow minus sign-off) at the top and
+0.001 ns at the slot, the figures that the ECO stage's margin comment
gives from run r12.

3. CI Dry Run
=============

A fresh clone of commit 43aab0c, whose build files equal 93990e0's, ran
.ci/run with an empty HOME: 7 of 8 steps passed in 15 minutes 10 seconds
(function checks 622 s, bench at 6.25 ns 175 s, coefficient reset check
and its planted fault, model tests 12 s, slot early 17 s, top early
13 s). The slot-flow step failed on the floorplan check's one open item,
the top's starting utilization of 54.51%; its other items passed.
