.. ----------------------------------------------------------------------------
.. s11_release.rst
.. Release run of release 1.6, revision 3
.. ----------------------------------------------------------------------------

==========================================
s11 Release Run, Release 1.6 (Revision 3)
==========================================

1. Run
======

A fresh clone of commit e3f8e15 with an empty build folder and the
specification's lock beside it ran ``make signoff SO_OPTIONS=--record``
once on eight threads. It rebuilt both levels from RTL to GDS, wrote the
hand-off views, signed off ``roc_slot`` and then ``caerleon_roc`` and ran
every own check. It took 52 minutes 57 seconds of wall time and ended
with 391 PASS lines. The only FAIL lines are the nine of
check-clock-share-bad, whose planted delay cell the clock-tree check must
fail, and that target passed. In the same clone
``signoff run signoff/NAME.toml --release`` then ran on both
configurations, each into a folder of its own, the top first. The verdict
lines are listed below.

::

  make signoff   SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  make signoff   SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, record
  --release      SIGNOFF PASS caerleon_roc: 32 passed; not applicable: frozen, rebuilt
  --release      SIGNOFF PASS roc_slot: 31 passed; not applicable: frozen, rebuilt, levels

The release runs took 18 minutes 16 seconds for the top and 12 minutes
7 seconds for the slot. At the release bars only the design's own
testbench counts for the mutants, and the kit's extra DRC rules are not
run for a design over 10,000 cells (they ran, clean, in the runs of make
signoff). Their lock and record checks passed.

The slot's final DEF equals release 1.4's (runs s08 to s10) byte for
byte, MD5 bbfd2c630fec. The top's final DEF equals that of trial t3 and
of the four-thread build x14 of run r11, MD5 5f4d66583c49. No make target
names the ECO stage, its patches, the base record or the GDS XOR.

2. Figures
==========

The figures of the release beside release 1.5's (run s10) are listed in
the following table. Slack is the sign-off's worst over modes, or the
flat timing check's for the flat design.

======================================  ===============  ===============
Figure                                  s10 (1.5)        s11 (1.6)
======================================  ===============  ===============
Setup, slot, top, flat (ns)             +0.824, +0.377,  +0.824, +0.749,
                                        +0.377           +0.705
Hold, slot, top, flat (ns)              +0.034, +0.097,  +0.034, +0.028,
                                        +0.034           +0.028
Clock-gate enables, setup and hold      +1.328, +0.265   +1.543, +0.265
(ns), 53 slot and 68 or 70 top gates
Recovery and removal, worst (ns)        +1.454, +0.293   +1.242, +0.375
Top's own flops, slow and fast (ns)     0.227, 0.171     0.162, 0.119
SRAM clock lead at the top (ns)         0.183, 0.061     -0.046, -0.002
test_clk, every sink, flat (ns)         0.380, 0.188     0.344, 0.168
clk_core, every sink, flat (ns)         0.310, 0.188     0.344, 0.168
clk_core insertion, pin (ns)            2.562            2.533
Placed cells, slot and top              16,230, 16,059   16,230, 15,539
Cell area, top (um2)                    347,372          342,031
Static IR drop, slot and top (%)        0.032, 0.057     0.032, 0.089
Workload power, slot and block (mW)     14.79, 67.01     14.79, 67.22
Mutants at a release, top (%)           90.0, 95.0       90.0, 95.0
Lines and branches, top (%)             99.24, 99.19     99.25, 99.20
Toggles, RTL and slot instances (%)     92.52, 95.29     92.53, 95.29
Planted faults of the top               25 of 25         26 of 26
Testbench time, twelve runs, top (s)    30.74            28.82
Scan chains 24, 25, 26 (flops)          942, 949, 940    943, 950, 942
======================================  ===============  ===============

The top's flops and the test_clk figure meet the project's targets of
0.2 and 0.35 ns (Caerleon-ROC Sizes and Margins, section 10.6). The flat
test_clk figure leaves 6 ps, with the slots' map SRAM clock pins as the
earliest sinks. The clock-tree check reads 0.251 and 0.138 ns for
test_clk, since it places the slots' flops by their insertion and leaves
out their SRAMs. Top setup is +0.749 ns, against +0.377 ns in release 1.5, whose worst
path was the ECO's XOR at response bit 1, and +0.609 ns in release 1.4.
Top hold fell to +0.028 ns at the fast corner, still above zero. The top's IR drop rose to 0.089%, within its
1.0% share. The slot's power moved by 1 uW with the workload's Q samples.

3. Long Tests
=============

``make long-test`` and ``make long-test-bad`` ran once on the release's
RTL and testbench (the working tree of commit e3f8e15, whose sources equal
the release's), one core each::

  long run: 100024 samples broadcast, 237 records checked, samples checked per slot 100000 100005 100010 100015
  PASS  long  422 s, log build/long/good/sim.log
  FAIL  long  status 0 after 406 s, log build/long/mutant_top6_cubic/run/sim.log
  FAIL  long  status 0 after 412 s, log build/long/mutant_slot1_position/run/sim.log
  FAIL  long  status 0 after 413 s, log build/long/mutant_top105_index/run/sim.log

long-test-bad passes when each planted fault fails the run, as all
three did.

4. CI Dry Run
=============

A fresh clone of commit e3f8e15 ran .ci/run with an empty HOME: 6 of 6
steps passed in 10 minutes 23 seconds (function checks 537 s, model tests
8 s, slot flow 56 s, slot early 11 s, top early 9 s).

5. Not Run
==========

The second mutant draw (--seed 2) of the top is not part of the release
bars. It ran on the release's sources outside this run, with the figures
and survivors of run b09. The gate-level runs are the sign-off's
own, at both levels. The 160 MHz scoping of run t01 was made on the same
layouts in the working tree and is not part of the sign-off.
