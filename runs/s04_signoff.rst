.. ----------------------------------------------------------------------------
.. s04_signoff.rst
.. Closure sign-off of both levels with register clock gating
.. ----------------------------------------------------------------------------

=================================================
s04 Closure Sign-off with Register Clock Gating
=================================================

1. Runs
=======

Both levels were rebuilt from the gated RTL (commits 417dfd1 and ab9f2c8)
with the refitted outlines, the trees built through the register gates,
the ECO stage and the loop rerouting of run r07. The sign-off command
then ran whole with --record on the routed slot and on the routed top,
and make checks, handoff, check-views, cell-classes, check-floorplan and
eq-slot ran on the same layouts, on four threads. The layouts were built
from commit f844e90. The verdict lines are listed below.

::

  SIGNOFF PASS roc_slot: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS caerleon_roc: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item is not applicable in a run that writes runs/signoff.csv
(commit 2fb5f17). Every own check passed, 139 PASS lines in make checks,
and the equivalence proof of the placed slot netlist holds. make
checks-bad, check-views-bad and power-groups-bad then ran on the same
layouts and passed, so each own check still fails on its planted fault.

2. What led there
=================

The first whole runs on gated layouts failed on the items below. Each was
fixed at its cause, never in a limit.

.. list-table:: Items of the first whole runs
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Item and figure
     - Fix
   * - roc_slot
     - Clock-tree check: map macro clock pins 0.175 ns ahead of the
       registers' mean, against the plan's 0.1 ns
     - A buffer ahead of each macro clock pin (cb21766), 0.070 ns
   * - roc_slot
     - mutants: the run stopped when the disk filled
     - Run again on its own, passed
   * - caerleon_roc
     - drc: 2 markers of NW.b1 (PWell width between NWells of different
       nets) at the lower outer corners of both coefficient SRAMs, with a
       185 um spine
     - A 189 um spine, which puts the SRAMs' lower edge in an even row as
       in release 1.0 (f844e90)
   * - both
     - record: 6 figures off runs/signoff.csv, which held release 1.0
     - Written again with --record on these layouts
   * - both
     - make checks: the current-density check failed on missing current
       files, because the slot's sign-off was running again at the time
       and had emptied its folder
     - check-em run again after both sign-off runs, passed

3. Results
==========

The main figures are listed in the following table against the closure
run s02 of release 1.0.

=====================================  ====================  ====================
Figure                                 s02 (1.0)             s04 (1.1)
=====================================  ====================  ====================
Workload power, slot and block (mW)    29.26, 139.07         14.39, 64.77
Placed cells, slot and top             20,783, 19,148        15,801, 15,749
Cell area, slot and top (um2)          392,014, 366,106      354,336, 340,695
Die area, slot and top (um2)           975,672, 4,826,449    877,008, 4,360,221
Setup, slot, top, flat (ns)            +0.986, +0.408,       +0.954, +0.712,
                                       +0.277                +0.509
Hold, slot, top, flat (ns)             +0.091, +0.140,       +0.091, +0.105,
                                       +0.071                +0.072
clk_core insertion, slow (ns)          1.928                 2.561
clk_core skew, flat, slow (ns)         0.283                 0.364
Slot reset release skew, slow (ns)     0.210                 0.235
Static IR drop, slot and top (%)       0.034, 0.071          0.034, 0.047
Mutants, all and control, release (%)  93.3, 90.0 slot;      90.0, 90.0 slot;
                                       90.0, 90.0 top        86.7, 85.0 top
=====================================  ====================  ====================

The clk_core insertion counts from the block pin to the latest register,
including the slots' registers, whose clock now passes a register gate
below the slot's root gate. The slot clock ports are reached 0.994 to
0.998 ns after the pin, and a slot's registers 1.311 to 1.467 ns after its
port, against the limits of 5.1 and 2.7 ns.

4. Mutant survivors
===================

Survivors that run b03 already argued are not repeated here: the sample
crossing's out_valid without reset, the CIC comb bit, the slot position's
close condition (caught by the slot bench), the crossing's load condition
and the port-B read term. The new survivors are listed below. The
testbench is locked for this release, so none has a new test.

Slot mutant 7, fold_step never reset.
  The flop takes use_start at every slot clock edge. use_start comes from
  a register cleared by the slot reset, and the restart sequence gives the
  slot two clock edges before the release, so fold_step is low when the
  reset ends.

Slot mutant 17, out_data never reset.
  The drain's output word now sits behind the pop gate, so without its
  reset it keeps its power-up value until the first pop. drn_data is read
  only with drn_valid (Caerleon-ROC Ports and Registers, section 2), which
  the reset clears, and the bench checks it only then.

Top mutant 6, bit 16 of the loaded cubic coefficient inverted.
  The inversion adds 2^16 to D3 as stored. D2 adds D3 as stored at each
  sample, and D1 and P add the next term shifted right by 21 bits, so
  after n samples of an epoch the error is n x 2^16 in D2, about n^2/64
  in D1 and about n^3/(3 x 2^27) in P, in units of each element's lowest
  bit. A Doppler output (bits 52 to 21 of P) moves by one bit only after
  about 94,000 samples, and a code output (bits 84 to 53) never within an
  epoch. No bench run reaches 1,000 samples a slot, and the sustained run
  uses 64-sample epochs, so the survivor belongs to the long runs that no
  short test reaches. In epochs of the default 2,048,000 samples it can
  change the carrier phase late in the epoch.

Top mutant 17, the held-lag hold enable inverted.
  The entry that the next close will write then loads the accumulators in
  every cycle but the close. The accumulators step only in the first
  DIRECT_LAGS counts of a pass and a map close comes at count 64, so the
  entry holds the same words at the close. A stop's close can come in any
  cycle, and the bench did not stop a slot within a step.

Top mutant 105, bit 16 of the sample index stuck at 0.
  The index counts samples within an epoch of 2,048,000 by default, and
  the bench's runs stay far below 65,536 samples an epoch.

Run b04 later showed two of these arguments to be wrong. Top mutant 6
changes a record after 42,218 samples, not 94,000, because a small error
only has to carry a truncated product across its rounding boundary. Top
mutant 17 shows when a third bank closes while the entry at the head of
the queue still waits, since the next entry to be written is then that
one. Both are now caught, and mutant 105 as well (run b04).

5. Not run
==========

The kit's extra DRC rules for designs over 10,000 cells ran in these
whole runs and found nothing. The hand-off views were built and checked
but are not committed. The four buffers ahead of the map macros' clock
pins are counted as "other" by the cell-class report, since their names
are the router's default.
