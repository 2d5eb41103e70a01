.. ----------------------------------------------------------------------------
.. s08_release.rst
.. Release run of release 1.4
.. ----------------------------------------------------------------------------

=============================
s08 Release Run, Release 1.4
=============================

1. Run
======

A fresh clone of main at commit d8f173c, with an empty build folder and
the specification's lock beside it, ran ``make signoff
SO_OPTIONS=--record`` once on eight threads: synthesis, layout, GDS and
hand-off views of the slot and the top with their spare groups, the whole
sign-off of the slot and then of the top with their planted faults, the
placed slot's equivalence proof, and every own check (make checks,
check-floorplan on the placed and on the routed layouts, check-views,
cell-classes, the toggle coverage, compare-timing and the spare
pictures). It took 43 minutes 29 seconds of wall time and ended with 364
PASS lines and no FAIL line. In the same clone ``signoff run
signoff/NAME.toml --release`` then ran on both configurations, each into
a folder of its own, and make power-groups ran on the sign-off's power
tables. The verdict lines are listed below.

::

  make signoff   SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  make signoff   SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, record
  --release      SIGNOFF PASS roc_slot: 31 passed; not applicable: frozen, rebuilt, levels
  --release      SIGNOFF PASS caerleon_roc: 32 passed; not applicable: frozen, rebuilt

The release runs took 11 minutes 37 seconds and 15 minutes 38 seconds.
At the release bars only the design's own testbench counts for the
mutants, and the kit's extra DRC rules are not run for a design over
10,000 cells (they ran, clean, in the runs of make signoff). Their lock
and record checks passed.

The runs with ``--record`` wrote both levels' figures into
runs/signoff.csv. The rows of release 1.3's ECO configurations, which
have left main, were taken out of it. The final DEF files equal those of
the build of commit 0634abf in run r10, byte for byte (MD5 bbfd2c630fec
for the slot and 48dbf090990d for the top).

2. Figures
==========

The main figures of both levels are listed in the following table.

=====================================  ===============  ===============
Figure                                 roc_slot         caerleon_roc
=====================================  ===============  ===============
Setup slack, worst (ns)                +0.824           +0.609
Hold slack, worst (ns)                 +0.0338          +0.0967
Placed cells                           16,230           16,059
Spare groups, cells, ties              16, 336, 80      22, 462, 110
Cell area (um2)                        361,158          347,372
Power, workload (mW)                   14.79            67.01
Static IR drop                         0.032%           0.057%
Mutants, all and control (%)           93.3, 95.0       90.0, 90.0
Mutants at a release (%)               86.7, 90.0       90.0, 90.0
Line and branch coverage (%)           100, 100         99.2, 99.2
Planted faults caught                  12 of 12         17 of 17
Testbench time, twelve runs (s)        24.37            28.30
=====================================  ===============  ===============

The testbench passed its twelve runs on the RTL, on the synthesized
netlist and on the final netlist of each level, from all-ones and from
three random start states (gatesim, 24 of 24 items at each level). The
final netlists are proven equal to the synthesized ones by the
sign-off's equiv check, and the placed slot netlist to the RTL by make
eq-slot. The toggle coverage is 92.52% over the RTL and 95.29% over the
slot instances, against floors of 89.91% and 94.68%. The default mutant
draw is that of release 1.3's ECO configurations, with the same
survivors: 5, 6, 17, 95 and 97 at the top, and 7, 13 and 103 in the slot,
each answered in runs b04 and b05.

The own checks passed as listed in runs/excerpts/: scan shift through all
30 chains with the spare flops on none (scan_xreset_tm2.txt), the
four-state reset check, TopMetal2 spacing, the clock and reset trees of
each domain (roc_slot_clock_tree.txt, caerleon_roc_clock_tree.txt and
the reset-tree files), flat timing (caerleon_roc_flat_timing.txt),
current density (em.txt), the hand-off views (views.txt), the cell
classes, and the flow's final timing against the sign-off's
(compare_timing.txt). check-floorplan held the spare groups, their ties
and reach on the placed layouts, and every spare flop on an ungated leaf
on the routed ones. power-groups gives the spare cells 0.146 mW in a slot
and 0.255 mW at the top.

3. Long Tests
=============

long-test and long-test-bad ran once on release 1.4's RTL and testbench,
which equal those of commit d8f173c, on one core each beside the
sign-off runs. long-test passed in 376 s, with every record of the four
slots compared with the model, and long-test-bad failed each of its
three faulted runs with the fault's own line (1,217 s for the three).

4. Continuous Integration
=========================

.ci/run on a fresh clone of commit a34687b, with an empty build folder
and an empty HOME, passed its six steps in 495 s: the function checks of
both levels side by side (lock, design, bench, mutants and coverage) in
420 s, the model tests, the slot flow through placement with the placed
slot's proof and the floorplan check with the spare groups in 48 s, and
the early sign-off of both levels.

5. Not Run in This Run
======================

The second mutant draw (--seed 2) was run after the release run, on
the same RTL and testbench, and is recorded in run b06. The kit's extra
DRC rules ran in the whole runs and are skipped at the
release bars for designs over 10,000 cells.
