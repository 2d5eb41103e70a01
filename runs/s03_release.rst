.. ----------------------------------------------------------------------------
.. s03_release.rst
.. Release run of both levels from a clean checkout
.. ----------------------------------------------------------------------------

=============================
s03 Release Run, Release 1.0
=============================

1. Run
======

A fresh clone of main at commit 2aef2e3, with an empty build folder, ran
``make signoff`` once on eight threads: synthesis, layout and GDS of the
slot and the top, the hand-off views, the whole sign-off of the slot and
then of the top, and every own check (make checks, check-views and
cell-classes). It took 19 minutes 25 seconds of wall time and ended with
exit status 0, with 215 PASS lines and no FAIL line. Then ``signoff run
signoff/NAME.toml --release`` ran on the slot and on the top in the same
clone. The verdict lines are listed below.

::

  make signoff    SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
  make signoff    SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, faults
  --release       SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --release       SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, faults

2. Agreement with the closure run
=================================

The final DEF files of both levels are identical to those of the closure
run s02 (same MD5 sums), and so are the cell-class reports. The record
check compared the release run's figures with runs/signoff.csv, written
on the s02 layouts, and passed 18 of 18 items at each level, so no figure
moved beyond the record's 2% tolerance. The main figures are those of run
s02 (runs/s02_signoff.rst) and are listed in the following table.

=====================================  ===============  ===============
Figure                                 roc_slot         caerleon_roc
=====================================  ===============  ===============
Setup slack, worst (ns)                +0.986           +0.408
Hold slack, worst (ns)                 +0.091           +0.140
Static IR drop (% of supply)           0.034            0.071
Power, workload (mW)                   29.26            139.07
Placed cells                           20,783           19,148
Router violations, DRC markers         0, 0             0, 0
Mutants, all and control, release (%)  93.3, 90.0       90.0, 90.0
Line and branch coverage (%)           100, 100         99.2, 99.2
=====================================  ===============  ===============

At a release the slot's extra bench does not count, so the slot's mutant
figures are those of the design's own bench alone, above the bars of 85%
and 70%.

3. Own checks
=============

Every own check passed on the release layouts. The lines are kept in
runs/excerpts/, among them the reset-tree report of each domain (every
slot flop reached, release skew 0.210 ns at slow), the sustained workload
run (excerpts/workload.txt: map cycles per sample 64, no dropped sample,
restart 22 cycles, every record bit-exact), the view checks (1,896 arcs
at 477 ports within 9 ps, every LEF pin in place in the GDS) and the cell
classes of both levels.

4. Not run or left out
======================

The release runs note that the kit's extra DRC rules are not run at a
release of over 10,000 cells. The whole runs of make signoff ran them on
the same GDS and found nothing. The hand-off views were built by make
handoff in the same clone and checked by check-views, and their files are
not committed.
