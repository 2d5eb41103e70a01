.. ----------------------------------------------------------------------------
.. s17_signoff.rst
.. Sign-off of main with the top at high synthesis effort and the clock balance
.. ----------------------------------------------------------------------------

=============================================================
s17 Sign-off of Main with the Top Inside Its Utilization
=============================================================

1. Run
======

A fresh clone of commit 6855f8e with an empty build folder and the
specification's lock beside it (``signoff lock``: LOCK PASS) ran
``make signoff SO_OPTIONS=--record`` once on eight threads, with pytest
installed. Against run s15 the commit builds the top at high synthesis
effort and adds the clock balance of the top's ECO stage (run r13). The
target rebuilt both levels from RTL to GDS, wrote the hand-off views,
signed off ``roc_slot`` and then ``caerleon_roc``, ran every own check,
and then the bench of both levels, the slot bench and the planted faults
of both levels at 6.25 ns. It ended with status 0 after 108 minutes
(6,496 s) and printed 442 PASS lines. Its only FAIL lines are the ten of
check-clock-share-bad, whose planted delay cell the clock-tree check must
fail, and that target passed. A dry run of CI ran beside it for its first
19 minutes (section 3), so the run times of this run are longer than
alone.

::

  SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, record
  6.25 ns  bench roc_slot 15 of 15, caerleon_roc 19 of 19, slot bench seeds 1 and 2
  6.25 ns  faults roc_slot 12 of 12, caerleon_roc 36 of 36

The verdict lines of every sign-off check are in
runs/excerpts/s17_signoff.txt and the own checks' lines in
runs/excerpts/s17_checks.txt. The slot's final DEF equals run s15's (MD5
68c053d241c1); the top's is new (MD5 ca3a9896333c). This is not a
release, and ``--release`` was not run.

2. Figures
==========

The figures of main are listed in the following table beside run s15's,
which had the same RTL with the top synthesized at medium effort and no
clock balance.

=========================================  ================  ================
Figure                                     s15               s17
=========================================  ================  ================
Top's start utilization (check-floorplan)  54.51%            53.9%
Setup, slot, top, flat (ns)                +0.862, +0.191,   +0.862, +0.640,
                                           +0.188            +0.621
Hold, slot, top, flat (ns)                 +0.071, +0.077,   +0.071, +0.040,
                                           +0.076            +0.040
Recovery and removal, worst (ns)           +1.758, +0.264    +1.147, +0.295
Top's own flops, slow and fast (ns)        0.192, 0.105      0.157, 0.091
SRAM clock lead at the top, slow (ns)      0.036             0.058
test_clk, every sink, flat, slow (ns)      0.290             0.337
clk_core, every sink, flat, slow (ns)      0.290             0.337
clk_core insertion, pin (ns)               2.462             2.580
Synthesized cells of the top               10,661            10,324
Placed cells, slot and top                 16,428, 16,160    16,428, 15,525
Cell area, slot and top (um2)              364,976, 344,593  364,976, 338,870
Static IR drop, slot and top (%)           0.030, 0.044      0.030, 0.049
Workload power, slot and block (mW)        14.87, 67.56      14.87, 67.40
Mutants, top, all and control (own bench)  27 of 30, 19/20   27 of 30, 19/20
Top survivors                              5, 6, 18, 98      5, 6, 18, 98
Mutants, slot, own bench (%)               86.7, 95.0        86.7, 95.0
Lines and branches, top (%)                99.26, 99.21      99.26, 99.21
Planted faults, slot and top               12, 36            12, 36
=========================================  ================  ================

The top's setup slack rose from +0.191 to +0.640 ns: the netlist of high
effort no longer has the register read path that bound run s15's layout.
Its hold slack fell to +0.040 ns at fast, against the ECO stage's hold
margin of 0.03 ns, and the flat timing check's test_clk figure came to
0.337 ns against its 0.35 ns target, 13 ps of room, since the top's own
flops still end later than the slots' (the clock-tree check, without the
slots' SRAM clock pins, reads 0.302 ns). The ECO stage resized 8 clock tree
cells in one balance round and took a second round back; its repair
rounds then had nothing to do (routed state +0.617 / +0.041 ns at the
flow's extraction). compare-timing read the 20 worst endpoints of each
mode and corner within -0.014 to +0.005 ns (flow minus sign-off) at the
top and -0.003 to +0.001 ns at the slot.

3. CI Dry Run
=============

A fresh clone of commit 69a6eba, whose build files equal 6855f8e's, ran
.ci/run with an empty HOME, at a lower priority beside the sign-off run:
all 8 steps passed in 19 minutes 7 seconds (function checks 842 s, bench
at 6.25 ns 181 s, coefficient reset check 1 s, model tests 12 s, slot
flow 77 s, slot early 19 s, top early 14 s). The slot-flow step's
floorplan check, which run s15's CI failed on the top's starting
utilization, passed.
