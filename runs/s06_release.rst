.. ----------------------------------------------------------------------------
.. s06_release.rst
.. Release run of both levels, release 1.2
.. ----------------------------------------------------------------------------

=============================
s06 Release Run, Release 1.2
=============================

1. Run
======

A fresh clone of main at commit a66f926, with an empty build folder, ran
``make signoff`` once on eight threads: synthesis, layout and GDS of the
slot and the top, the hand-off views, the whole sign-off of the slot and
then of the top with their planted faults, every own check (make checks,
check-views and cell-classes) and the toggle coverage. It took 35 minutes
48 seconds of wall time and ended with 223 PASS lines and no FAIL line.
Then ``signoff run signoff/NAME.toml --release`` ran on the slot and on
the top in the same clone, each into a folder of its own, and a whole run
of each level wrote its figures with ``--record``. The verdict lines are
listed below.

::

  make signoff    SIGNOFF PASS roc_slot: 31 passed; not applicable: frozen, rebuilt, levels
  make signoff    SIGNOFF PASS caerleon_roc: 32 passed; not applicable: frozen, rebuilt
  --release       SIGNOFF PASS roc_slot: 31 passed; not applicable: frozen, rebuilt, levels
  --release       SIGNOFF PASS caerleon_roc: 32 passed; not applicable: frozen, rebuilt

Beside the whole run, on one core each, make long-test passed in 450 s and
make long-test-bad in 1,311 s, each of its three faulted runs failing with
its own line (runs/excerpts/survivor_tests.txt). The planted faults of the
own checks then ran in the same clone (make checks-bad, check-views-bad
and coverage-toggle-bad) and each was caught.

2. Agreement with Release 1.1
=============================

The RTL, constraints, flow scripts, floorplan and synthesis settings are
those of release 1.1, and only the testbench, its planted faults and the
own test targets changed. The final DEF files of both levels are
identical to those of release 1.1's release run s05 and closure run s04
(MD5 8f75db3b67de2691b5acd0b2f6b6cd3d for the slot and
edf9dff5c98b3256973cfc92e9f7b604 for the top). The GDS files differ only
in the date that the stream writes into them. The record check of the
whole run compared the figures with runs/signoff.csv, written on the s04
layouts, and passed 18 of 18 items at each level, and the runs with
``--record`` wrote the same figures, so runs/signoff.csv is unchanged.
Those two runs gave SIGNOFF PASS as well.

The main figures are listed in the following table. The layout figures
are those of runs s04 and s05.

=====================================  ===============  ===============
Figure                                 roc_slot         caerleon_roc
=====================================  ===============  ===============
Setup slack, worst (ns)                +0.954           +0.712
Hold slack, worst (ns)                 +0.091           +0.105
Power, workload (mW)                   14.39            64.77
Die area (um2)                         877,008          4,360,221
Mutants, all and control (%)           96.7, 95.0       90.0, 90.0
Mutants at a release (%)               90.0, 90.0       90.0, 90.0
Line and branch coverage (%)           100, 100         99.2, 99.2
Planted faults caught                  8 of 8           13 of 13
Testbench time, twelve runs (s)        25.68            28.23
=====================================  ===============  ===============

The testbench passed its twelve runs on the RTL, on the synthesized
netlist and on the final netlist of each level, from all-ones and from
three random start states (gatesim, 24 of 24 items at each level). The
toggle coverage is 91.67% over the RTL and 94.95% over the slot
instances, against floors of 89.91% and 94.68%.

3. Own checks
=============

Every own check passed on the release layouts, with the same figures as
run s05: the reset-tree report of each domain (every slot flop reached,
release skew 0.235 ns at slow, worst recovery +0.938 ns and removal
+0.301 ns), the clock trees (flat clk_core skew 0.364 ns), the scan shift
through all 30 chains, the four-state reset check, TopMetal2 spacing,
current density, the view checks and the cell classes. The slot bench
passed with both seeds and the direct-lag proof held. The sign-off's
verdict lines are kept in runs/excerpts/signoff_slot.txt and
signoff_top.txt.

4. Not run or left out
======================

The release runs note that the kit's extra DRC rules are not run at a
release of over 10,000 cells. The whole runs of make signoff ran them on
the same GDS and found nothing. The hand-off views were built by make
handoff in the same clone and checked by check-views, and their files are
not committed. The long run does not reach the end of an epoch of
2,048,000 samples (run b04, section 4).
