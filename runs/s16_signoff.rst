.. ----------------------------------------------------------------------------
.. s16_signoff.rst
.. Trial of a smaller mend for the top's starting utilization
.. ----------------------------------------------------------------------------

=====================================================
s16 Top Rebuilt at 54.39% Starting Utilization
=====================================================

1. Run
======

Commit be6367e drops the separate fetch-request flop that the mend had
added, so that the top's scan-inserted netlist fills 54.39% of its free
rows, inside the floorplan check's window of 54.0 +- 0.5 that run s15's
54.51% missed. It changes only rtl/top/roc_sample_bcast.sv. A clone of
that commit took the slot's build folder of run s15, whose sources and
flow files the commit does not change, and ran on eight threads, one part
after the other:

- make handoff, which rebuilt the top from RTL to GDS and wrote both
  levels' views;
- the sign-off of ``roc_slot`` again, since its bench runs the top's RTL,
  and then of ``caerleon_roc``, both with ``--record``;
- every other part of make signoff: eq-slot, every own check, the
  floorplan checks, the view checks, the cell classes, toggle coverage,
  compare-timing, the spare pictures, the model tests (pytest installed
  first), check-clock-share-bad, and the bench and planted faults of both
  levels at 6.25 ns.

2. Results
==========

- The top's start fills 54.39% of its free rows, inside the window.
- The sign-off of ``roc_slot`` passed (30 passed). A first sign-off of the
  top, made before it, passed every item but levels (30 passed), which
  failed because the slot's report named the changed RTL file. The
  mutant draw of the top kept 5, 6, 18 and 97, and every planted fault of
  the top was caught.
- The scan shift with the reset pins high and low, the four-state reset
  check and the coefficient SRAM reset check passed.
- The clock-tree check of the top failed: the top's own clk_core flops
  spread 0.279 ns at slow against their 0.2 ns target (0.155 ns at fast),
  where run s15's layout spreads 0.192 ns. The other clock figures
  passed (test_clk over every sink 0.289 ns at slow against 0.35 ns).

The run was stopped there, with the top's second sign-off and the later
own checks not finished. The placement moves with any change of the
netlist, and the own-flop spread of the top's builds ranged from 0.162 to
0.434 ns in run r11, so the smaller mend traded one own target for
another. Commit 5264c94 returns main to the RTL of run s15, and the
starting utilization stays open at 54.51%.
