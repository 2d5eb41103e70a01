.. ----------------------------------------------------------------------------
.. s18_signoff.rst
.. Sign-off of main with the core reset check of the per-slot registers
.. ----------------------------------------------------------------------------

==============================================================
s18 Sign-off of Main with the Slot Registers' Core Reset Check
==============================================================

1. Run
======

The working tree at commit 0a6f1c9, clean and with an empty build folder
and the specification's lock beside it (``signoff lock``: LOCK PASS),
ran ``make signoff SO_OPTIONS=--record`` once on eight threads, with
pytest installed. Against run s17 the commit changes the testbench, the
top's sign-off configuration and the plan only: test=resets ends with a
core reset after every slot has run, restarted and stopped, and the
top's configuration plants the fault fault_restart_max_hold, in which
RESTART_MAX loses its reset assignment (tests/cases). The build files
are run s17's.

The target rebuilt both levels from RTL to GDS, wrote the hand-off views,
signed off ``roc_slot`` and then ``caerleon_roc``, ran every own check,
and then the bench of both levels, the slot bench and the planted faults
of both levels at 6.25 ns. It ended with status 0 after 139 minutes
(8,356 s) and printed 442 PASS lines. Its only FAIL lines are the ten of
check-clock-share-bad, whose planted delay cell the clock-tree check must
fail, and that target passed.

::

  SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, record
  6.25 ns  bench roc_slot 15 of 15, caerleon_roc 19 of 19, slot bench seeds 1 and 2
  6.25 ns  faults roc_slot 12 of 12, caerleon_roc 37 of 37

The verdict lines of every sign-off check and the new fault's items are
in runs/excerpts/s18_signoff.txt. This is not a release, and
``--release`` was not run.

2. Figures
==========

Both final DEFs equal run s17's (MD5 68c053d241c1 for the slot and
ca3a9896333c for the top). The 16 figures of each level that ``--record``
wrote to runs/signoff.csv equal run s17's, so that file is unchanged. Each
of the 94 check lines of runs/excerpts/s17_checks.txt (floorplan, scan
with the reset pins high and low, coefficient SRAM reset, four-state
reset, clock and reset trees, flat timing, compare-timing) recurs word
for word in this run's log. The mutant draws and code coverage of the top
give the figures of run s17: 27 of 30 and 19 of 20 caught, survivors 5,
6, 18 and 98, lines 99.256% and branches 99.206%. The figures that
changed are listed in the following table.

=========================================  ================  ================
Figure                                     s17               s18
=========================================  ================  ================
Planted faults, slot and top               12, 36            12, 37
Top faults check, 7.142 and 6.25 ns (s)    907, 1,099        1,195, 1,408
Testbench time, twelve runs, top (s)       49.83             67.70
make signoff (s)                           6,496             8,356
=========================================  ================  ================

The testbench time is the sum of the simulator's wall times over the
twelve runs. In run s18 test=resets took 8.54 s of it. Run s17 shared the
machine with a CI dry run for its first 19 minutes; run s18 ran alone.
The bench check of commit 826c432, without the new phase, took 66 s on
this machine before run s18, so the longer times come from the machine
and not from the new phase.

3. The New Check
================

The last phase of test=resets reads PASS_MAX and RESTART_MAX of every
slot, and fails if one reads zero, since the check would then show
nothing. It then makes a core reset and reads SLOT_RUN, SCRATCH,
COEF_ADDR and the nine registers of each slot, each of which must read
its reset value (Caerleon-ROC Ports and Registers, section 3). On the
commit's RTL the run passes at both periods. With fault_restart_max_hold
it fails at both periods on all four slots, each reading RESTART_MAX as 8
after the core reset (runs/excerpts/s18_signoff.txt).

4. CI Dry Run
=============

A fresh clone of commit 0a6f1c9 ran .ci/run with an empty HOME after the
sign-off run: all 8 steps passed in 24 minutes (function checks 962 s,
bench at 6.25 ns 247 s, coefficient reset check 1 s, model tests 22 s,
slot flow 143 s, slot early 26 s, top early 28 s).
