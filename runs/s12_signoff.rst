.. ----------------------------------------------------------------------------
.. s12_signoff.rst
.. Sign-off of main with the testbench at any period
.. ----------------------------------------------------------------------------

=====================================================
s12 Sign-off of Main, Testbench at Any Period
=====================================================

1. Run
======

A fresh clone of commit dd946fa with an empty build folder and the
specification's lock beside it ran ``make signoff SO_OPTIONS=--record``
once on eight threads. The lock holds the level limits and revision 3's
whole RTL, and no testbench file. The target rebuilt both levels from RTL
to GDS, wrote the hand-off views, signed off ``roc_slot`` and then
``caerleon_roc``, ran every own check, and then the bench of both levels,
the slot bench and the planted faults of both levels at 6.25 ns (make
bench-period and make faults-period, run b10). It took 78 minutes 36 seconds of wall
time, ended with status 0 and printed 401 PASS lines. The only FAIL
lines are the nine of check-clock-share-bad, whose planted delay cell the
clock-tree check must fail, and that target passed. The verdict lines are
listed below.

::

  SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, record
  6.25 ns  bench roc_slot 15 of 15, caerleon_roc 19 of 19, slot bench seeds 1 and 2
  6.25 ns  faults roc_slot 12 of 12, caerleon_roc 35 of 35

The final DEFs equal run s11's byte for byte: the slot's MD5
bbfd2c630fec and the top's 5f4d66583c49. The RTL equals the lock and
release 1.6. This is not a release, and ``--release`` was not run. The
sign-off prints the mutant and coverage figures of the design's own
testbench beside the whole, which are what binds at a release, and the
top has no extra bench.

2. Figures
==========

The figures that the testbench changes are listed in the following table
beside release 1.6's (run s11). The layout figures (slack, clock trees,
IR drop, areas, cells) are those of run s11, since the layouts are the
same.

=========================================  ================  ================
Figure                                     s11 (1.6)         s12 (main)
=========================================  ================  ================
Mutants, top, all and control (own bench)  27 of 30, 19/20   27 of 30, 19/20
Top survivors                              5, 6, 18, 97      5, 6, 18, 97
Mutants, slot, own bench (%)               86.7, 95.0        86.7, 95.0
Slot survivors                             7, 13, 103        7, 13, 103
Lines and branches, slot, own bench (%)    100, 100          100, 100
Toggles, whole RTL and slot instances (%)  92.53, 95.29      92.53, 95.29
Gate-level runs, slot and top              24, 24            24, 24
Planted faults, slot and top               12, 26            12, 35
Workload core cycles                       87,512            84,230
Workload power, slot and block (mW)        14.79, 67.22      14.41, 65.69
=========================================  ================  ================

The workload's power fell by 2.6% at the slot and 2.3% at the block,
because its tail, in which every slot runs, ends at sample 953 instead of
1,000 and the run's average holds more of the bring-up. The figures are
written to runs/signoff.csv, and the targets of release 1.1 (23.41 and
111.26 mW) stand. Every mutant survivor is the one that run b09 answers
with a test or an exact argument.

CI ran on a fresh clone of commit ff70d4f with an empty HOME, beside
this run: 7 of 7 steps in 11 minutes 32 seconds, the bench of both levels
at 6.25 ns among them (123 s). The sweeps of test=resets reached every
offset at both toggle levels in this run::

    rst_adc_n sweep: 69 offsets x 2 parities reached, offsets 0 to 68 of a 488.28 ns sample period
    rst_core_n sweep: 69 offsets x 2 parities reached, offsets 0 to 68 of a 488.28 ns sample period
    rst_adc_n sweep: 79 offsets x 2 parities reached, offsets 0 to 78 of a 488.28 ns sample period
    rst_core_n sweep: 79 offsets x 2 parities reached, offsets 0 to 78 of a 488.28 ns sample period

The workload's run at each period is in runs/excerpts/workload.txt and
workload_625.txt.
