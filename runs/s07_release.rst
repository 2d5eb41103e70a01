.. ----------------------------------------------------------------------------
.. s07_release.rst
.. Release run of the saturation-flag ECO, release 1.3
.. ----------------------------------------------------------------------------

=============================
s07 Release Run, Release 1.3
=============================

1. Run
======

A fresh clone of main at commit 16103e2, with an empty build folder, ran
``make signoff SO_OPTIONS=--record`` once on eight threads: synthesis,
layout and GDS of release 1.2's slot and top, the patches of eco/ applied
to copies of the sources, the ECO stage on the slot and the top's views
against it, the hand-off views of the ECO, the whole sign-off of the ECO
slot and then of the ECO top with their planted faults, the equivalence
proof and figures of the ECO, and every own check on the ECO layouts
(make checks, check-views and cell-classes on the ECO, the toggle
coverage and the full stop sweep of check-discard-sweep-eco). It took 43
minutes 38 seconds of wall time and ended with 223 PASS lines and no FAIL
line. In the same clone ``make signoff-base`` then ran the sign-off of
release 1.2's two configurations on release 1.2's databases, and
``signoff run signoff/NAME.toml --release`` ran on both ECO
configurations, each into a folder of its own. The verdict lines are
listed below.

::

  make signoff   SIGNOFF PASS roc_slot_eco: 30 passed; not applicable: lock, rebuilt, levels, record
  make signoff   SIGNOFF PASS caerleon_roc_eco: 31 passed; not applicable: lock, rebuilt, record
  signoff-base   SIGNOFF PASS roc_slot: 31 passed; not applicable: frozen, rebuilt, levels
  signoff-base   SIGNOFF PASS caerleon_roc: 32 passed; not applicable: frozen, rebuilt
  --release      SIGNOFF PASS roc_slot_eco: 32 passed; not applicable: rebuilt, levels
  --release      SIGNOFF PASS caerleon_roc_eco: 33 passed; not applicable: rebuilt

The lock check had nothing to judge in the runs of make signoff, because
the clone had no copy of the specification's lock beside it. The lock
was put beside the clone before the runs of signoff-base and --release,
and their lock checks passed. The runs with ``--record`` wrote the ECO
levels' figures into runs/signoff.csv, whose rows for release 1.2 did
not change.

2. ECO against Release 1.2
==========================

Release 1.2's final DEF files, rebuilt in this run, are identical to
those of runs s04, s05 and s06 (MD5 8f75db3b67de for the slot and
edf9dff5c98b for the top), and the ECO slot's final DEF equals that of
run e01 (MD5 504cbd7f60c4). The ECO's frozen comparison passed 11 of 11
items at the slot, with the eight new flops and the three clock leaf
drivers under except, and 21 of 21 at the top. The ECO's goals passed
9 of 9 at the slot and 6 of 6 at the top. The main figures are listed in
the following table.

=====================================  ===============  ===============
Figure                                 roc_slot_eco     caerleon_roc_eco
=====================================  ===============  ===============
Setup slack, worst (ns)                +0.871           +0.712
Hold slack, worst (ns)                 +0.0904          +0.105
Setup and hold loss against 1.2 (ns)   0.083, 0.0002    0.0000, -0.0003
Cells added, removed, moved            62, 0, 0         0, 0, 0
Nets rerouted                          215              0
Power, workload (mW)                   14.43            64.95
Static IR drop                         0.034%           0.047%
Mutants, all and control (%)           93.3, 95.0       90.0, 90.0
Mutants at a release (%)               86.7, 90.0       90.0, 90.0
Line and branch coverage (%)           100, 100         99.2, 99.2
Planted faults caught                  12 of 12         17 of 17
Testbench time, twelve runs (s)        27.66            25.58
=====================================  ===============  ===============

The testbench passed its twelve runs on the patched RTL, on the
resynthesized netlist and on the final netlist of each ECO level, from
all-ones and from three random start states (gatesim, 24 of 24 items at
each level). The final ECO netlist is proven equal to the patched RTL by
the sign-off's equiv check and by make eq-slot-eco. The toggle coverage
of the patched RTL is 92.52% over the RTL and 95.29% over the slot
instances, against floors of 89.91% and 94.68%.

3. Own Checks on the ECO Layouts
================================

Every own check passed on the ECO layouts. The reset-tree report reaches
all 3,733 flops of the slot from its synchronizer, with a release skew of
0.236 ns at slow and 0.103 ns at fast (runs/excerpts/roc_slot_eco_reset_tree.txt).
The slot's clk_core insertion is 1.311 to 1.486 ns at slow, a spread of
0.175 ns (runs/excerpts/roc_slot_eco_clock_tree.txt). The flat timing
across both levels gives +0.509 ns setup at slow and +0.072 ns hold at
fast, and a clk_core skew of 0.364 ns over every sink. The scan shift
passed through all 30 chains, with slot chains 1 and 2 of 625 flops.
The four-state reset check, TopMetal2 spacing, the current density of
both ECO levels, the top's timing views against flat timing at every
corner, the LEF pins against the GDS and the cell classes passed. The
slot bench passed with both seeds, the direct-lag proof held, and the
full stop sweep around a discarded clamped interval passed its 141
stops. The sign-off's verdict lines are kept in
runs/excerpts/signoff_slot_eco.txt and signoff_top_eco.txt, and the
ECO's figures before and after in roc_slot_eco_summary.txt.

4. Not Run or Left Out
======================

The release runs note that the kit's extra DRC rules are not run at a
release of over 10,000 cells. The whole runs of make signoff ran them on
the same GDS and found nothing. The hand-off views of the ECO were built
by make handoff-eco in the same clone and checked by check-views-eco,
and their files are not committed. The long tests of release 1.2 were
not run on the ECO. Release 1.2's own checks were not run again on its
databases in this run, since those databases equal run s06's.
