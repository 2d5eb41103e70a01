.. ----------------------------------------------------------------------------
.. s09_release.rst
.. Release run of release 1.5
.. ----------------------------------------------------------------------------

=============================
s09 Release Run, Release 1.5
=============================

1. Run
======

A fresh clone of main at commit 3f51778, with an empty build folder and
the specification's lock beside it, ran ``make signoff
SO_OPTIONS=--record`` once on eight threads: release 1.4's synthesis,
layout, GDS and views of the slot and the top; the comparison of that
base with the committed record eco/release_1_4_base.txt; the patched
sources, the resynthesized patched top and the ECO stage on the top's
final database, with its extraction, timing, views and GDS; the hand-off
views in build/handoff_eco; the whole sign-off of the slot and then of
the ECO top with their planted faults; and every own check (the placed
slot's proof, the proof of the synthesized patched top, make checks on
the slot and the ECO top, check-floorplan on the placed layouts and on
the ECO top with the spares in use, check-views, cell-classes, the toggle
coverage, compare-timing, the spare and ECO pictures, the touched nets'
slack, the mask XOR and the patched model's tests). It took 48 minutes
29 seconds of wall time and ended with 398 PASS lines and no FAIL line.
In the same clone ``signoff run signoff/NAME.toml --release`` then ran
on both configurations, each into a folder of its own. The verdict lines
are listed below.

::

  make signoff   SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  make signoff   SIGNOFF PASS caerleon_roc_eco: 32 passed; not applicable: rebuilt, record
  --release      SIGNOFF PASS roc_slot: 31 passed; not applicable: frozen, rebuilt, levels
  --release      SIGNOFF PASS caerleon_roc_eco: 33 passed; not applicable: rebuilt

The release runs took 11 minutes 40 seconds and 15 minutes 48 seconds.
At the release bars only the design's own testbench counts
for the mutants, and the kit's extra DRC rules are not run for a design
over 10,000 cells (they ran, clean, in the runs of make signoff). Their
lock and record checks passed.

The runs with ``--record`` wrote the ECO top's figures into
runs/signoff.csv beside the slot's, and left release 1.4's rows of
``caerleon_roc`` as run s08 wrote them. The base's final DEF files equal
those of run s08 byte for byte (MD5 bbfd2c630fec for the slot and
48dbf090990d for the top), and the ECO's final DEF equals that of run
e02 (MD5 fb21c97846ec).

2. Figures
==========

The main figures of both levels are listed in the following table.

=====================================  ===============  =================
Figure                                 roc_slot         caerleon_roc_eco
=====================================  ===============  =================
Setup slack, worst (ns)                +0.824           +0.377
Hold slack, worst (ns)                 +0.0338          +0.0966
Placed cells                           16,230           16,059
Cells added, removed, moved, resized   -                0, 0, 0, 0
Nets rerouted                          -                60
Cell area (um2)                        361,158          347,372
Power, workload (mW)                   14.79            67.01
Static IR drop                         0.032%           0.057%
Mutants, all and control (%)           93.3, 95.0       90.0, 95.0
Mutants at a release (%)               86.7, 90.0       90.0, 95.0
Line and branch coverage (%)           100, 100         99.2, 99.2
Planted faults caught                  12 of 12         24 of 24
Testbench time, twelve runs (s)        30.73            24.99
=====================================  ===============  =================

The [frozen] check of the ECO top found no change of ports, pins, pin
order, outline, placement, base layers or clock tree, and none on
TopVia1, TopMetal1, TopVia2 or TopMetal2, against release 1.4's final top
as this run rebuilt it. Every goal of the ECO configuration held:
cells_added, cells_removed, cells_moved and cells_resized 0 (at most 0),
nets_rerouted 60 (at most 100), setup_slack_ns +0.377 and hold_slack_ns
+0.0966 (at least 0). The levels check read the slot's own verdict on
the same GDS.

The testbench passed its twelve runs on the patched RTL, on the
synthesized patched netlist and on the ECO's final netlist, from all-ones
and from three random start states (gatesim, 24 of 24 items), so the Q
sign, the ID value and the ID reads around every reset of run b07 held
on the ECO netlist too. The ECO's final netlist is proven equal to the
resynthesized patched RTL by the sign-off's equiv check and matched the
patched RTL in its rtl check; make eq-top-eco-synth proved the
resynthesized netlist equal to the patched RTL. The toggle coverage on
the patched sources is 92.52% over the RTL and 95.29% over the slot
instances, against floors of 89.91% and 94.68%, the same as release
1.4's. The ECO configuration's default draw left 5, 6, 18 and 97, each
answered in run b07.

The own checks passed as listed in runs/excerpts/: scan shift through all
30 chains of the ECO top with the spare flops on none
(scan_xreset_tm2.txt), the four-state reset check on the patched RTL,
TopMetal2 spacing, the clock and reset trees of each domain, flat timing
of the ECO top with the release 1.4 slot, current density (em.txt), the
hand-off views from the ECO database (views.txt), the cell classes, and
the flow's final timing against the sign-off's (compare_timing.txt). The
ECO's report, the touched nets' slack, the base comparison and the mask
XOR are in eco_flight.txt. check-floorplan-eco counted the eight spares
in use against the ECO's list, with every other spare on its ties.

3. Continuous Integration
=========================

.ci/run on a fresh clone of commit a4b8a02 (the release commit with the
run records of this run), with an empty build folder and an empty HOME,
passed its ten steps in 669 s: the patched sources; the function checks
of both base levels and of the ECO top side by side under make -j 3 with
five cores each (lock, design, bench, mutants and coverage) in 565 s;
the model tests, committed and patched; the slot flow through placement
with the placed slot's proof and the floorplan check in 52 s; the early
sign-off of both base levels; the synthesis of the patched top with its
proof against the patched RTL; and the early sign-off of the ECO top on
that netlist.

4. Not Run in This Run
======================

The long runs (long-test-eco, 411 s) and the second mutant draw were not
part of this run. long-test-eco ran on the same patched sources in the
working tree of commit a0efe40. No second draw was run on the ECO
configuration. make signoff-base, which signs off release 1.4's
configurations on the same base, was not run; its layouts are the ones
that this run rebuilt, byte for byte those of run s08, and the function
checks of ``caerleon_roc`` ran in the CI dry run of section 3.
