.. ----------------------------------------------------------------------------
.. s10_release.rst
.. Final release run of release 1.5
.. ----------------------------------------------------------------------------

===================================
s10 Release Run, Release 1.5 Final
===================================

1. Run
======

Run s09 signed off commit 3f51778. Commit 2a9a12d then added two rounds
to test=allclose of the ECO's testbench patch and one planted fault, for
survivor 2 of the second mutant draw (run b07, section 8). Nothing else
that a build reads changed, so this run repeats s09 on commit 2a9a12d: a
fresh clone with an empty build folder and the specification's lock
beside it ran ``make signoff SO_OPTIONS=--record`` once on eight
threads, with the same steps as run s09. It took 53 minutes 28 seconds of wall time
and ended with 398 PASS lines and no FAIL line. In the same clone
``signoff run signoff/NAME.toml --release`` then ran on both
configurations, each into a folder of its own, the ECO top first. The verdict lines are listed below.

::

  make signoff   SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  make signoff   SIGNOFF PASS caerleon_roc_eco: 32 passed; not applicable: rebuilt, record
  --release      SIGNOFF PASS caerleon_roc_eco: 33 passed; not applicable: rebuilt
  --release      SIGNOFF PASS roc_slot: 31 passed; not applicable: frozen, rebuilt, levels

The release runs took 18 minutes 31 seconds for the ECO top and 12
minutes 22 seconds for the slot. At the release bars only the design's
own testbench counts for the mutants, and the kit's extra DRC rules are
not run for a design over 10,000 cells (they ran, clean, in the runs of
make signoff). Their lock and record checks passed.

The base's final DEF files equal those of runs s08 and s09, and the ECO's
final DEF equals that of runs e02 and s09 (MD5 fb21c97846ec), byte for
byte. The runs with ``--record`` wrote the same figures into
runs/signoff.csv as run s09, the ECO top's power included.

2. Figures
==========

Every figure of run s09's table is the same in this run but for those
listed in the following table.

=====================================  ===============  =================
Figure                                 s09 (3f51778)    s10 (2a9a12d)
=====================================  ===============  =================
Planted faults of caerleon_roc_eco     24 of 24         25 of 25
Testbench time, twelve runs, top (s)   24.99            30.74
=====================================  ===============  =================

The default mutant draw of the ECO configuration gave 27 of 30 and 19 of
20 again, with the same survivors (5, 6, 18 and 97), and 90.0% and 95.0% at
the release bars. Lines and branches are 99.24% and 99.19%, and the
toggle coverage 92.52% and 95.29%.

3. Not Run in This Run
======================

The CI dry run of run s09 ran on commit a4b8a02, before the two new
rounds of test=allclose; CI on the landing runs them. The fault and
second-draw runs of the new testbench are in run b07, section 8.
long-test-eco, make signoff-base and the second draw were not part of
this run.
