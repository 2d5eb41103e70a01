.. ----------------------------------------------------------------------------
.. s05_release.rst
.. Release run of both levels from a clean checkout
.. ----------------------------------------------------------------------------

=============================
s05 Release Run, Release 1.1
=============================

1. Run
======

A fresh clone of main at commit 2fb5f17, with an empty build folder, ran
``make signoff`` once on eight threads: synthesis, layout and GDS of the
slot and the top, the hand-off views, the whole sign-off of the slot and
then of the top, and every own check (make checks, check-views and
cell-classes). It took 31 minutes 30 seconds of wall time and ended with
215 PASS lines and no FAIL line. Then ``signoff run signoff/NAME.toml
--release`` ran on the slot and on the top in the same clone, each into a
folder of its own. The verdict lines are listed below.

::

  make signoff    SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
  make signoff    SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, faults
  --release       SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --release       SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, faults

2. Agreement with the closure run
=================================

The final DEF files of both levels are identical to those of the closure
run s04 (same MD5 sums). The record check compared the release run's
figures with runs/signoff.csv, written on the s04 layouts, and passed 18
of 18 items at each level. The main figures are those of run s04
(runs/s04_signoff.rst) and are listed in the following table.

=====================================  ===============  ===============
Figure                                 roc_slot         caerleon_roc
=====================================  ===============  ===============
Setup slack, worst (ns)                +0.954           +0.712
Hold slack, worst (ns)                 +0.091           +0.105
Static IR drop (% of supply)           0.034            0.047
Power, workload (mW)                   14.39            64.77
Placed cells                           15,801           15,749
Router violations, DRC markers         0, 0             0, 0
Mutants, all and control, release (%)  90.0, 90.0       86.7, 85.0
Line and branch coverage (%)           100, 100         99.2, 99.2
=====================================  ===============  ===============

At a release the slot's extra bench does not count, so the slot's mutant
figures are those of the design's own bench alone, above the bars of 85%
and 70%. One survivor at the slot's release draw was not in run s04's: bit
12 of the interval position stuck at 0, a bit of a counter that the
bench's intervals of at most 2,048 samples never set.

The sign-off timed the enable of every clock gate at both levels as a
setup and hold check on its GATE pin, in both modes at the slow and fast
corners. The worst slacks, read from the sign-off's endpoint tables, are
listed in the following table.

==============  ==================  ==================  =====
Level           Setup, worst (ns)   Hold, worst (ns)    Gates
==============  ==================  ==================  =====
roc_slot        +1.742 (func slow)  +0.243 (fast)       53
caerleon_roc    +1.537 (func slow)  +0.298 (fast)       68
==============  ==================  ==================  =====

The top's 68 gates include the four slot root gates. In shift mode every
enable has more than 17 ns of setup slack.

3. Own checks
=============

Every own check passed on the release layouts. The lines are kept in
runs/excerpts/: the reset-tree report of each domain (every slot flop
reached, release skew 0.235 ns at slow), the clock trees (slot clock ports
at 0.994 to 0.998 ns, flat clk_core skew 0.364 ns), the sustained workload
run (excerpts/workload.txt: map cycles per sample 64, no dropped sample,
restart 22 cycles at most, every record bit-exact), the view checks
(1,896 arcs at 477 ports within 10 ps, every LEF pin in place in the GDS)
and the cell classes of both levels. The layout pictures in runs/pictures/
are of these layouts.

4. Not run or left out
======================

The release runs note that the kit's extra DRC rules are not run at a
release of over 10,000 cells. The whole runs of make signoff ran them on
the same GDS and found nothing. The hand-off views were built by make
handoff in the same clone and checked by check-views, and their files are
not committed.
