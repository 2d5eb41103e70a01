.. ----------------------------------------------------------------------------
.. b03_testbench.rst
.. Tests for three mutant survivors of run b02
.. ----------------------------------------------------------------------------

==============================
b03 Tests for Three Survivors
==============================

1. Cause
========

Run b02 left six top-level survivors without a test. A test was added for
three of them: a core reset synchronizer stage, the test enable of a slot's
root clock gate and the slot sequencer's close condition. Each test was run
on a copy of the design with the matching fault before it was kept. The
first is now caught in the top's mutant run and the third in the slot's,
by the slot bench. The second is shown only at the final netlist.

2. Tests Added
==============

The tests are listed in the following table.

.. list-table:: Tests added
   :header-rows: 1
   :widths: 24 50 26

   * - Survivor
     - Test
     - Location
   * - Core reset synchronizer stage
     - Phase of test=resets that releases rst_core_n at chosen clk_adc
       phases, two cases in two rounds. Case 0 puts a clk_adc edge between
       core edges 1 and 2, so that a release one edge early sends one sample
       too many. Case 1 puts it between edges 2 and 3, so that a release one
       edge late loses sample 0. Sample 0, EPOCH_NUM and SAMPLE_IDX are
       checked against the exact-release rule of Caerleon-ROC Functional
       Specification, section 8.1.
     - tb/caerleon_roc_tb.sv, task exact_core_release
   * - Test enable of a slot root gate
     - Step at the end of test=regs. With every slot off, test mode is
       entered with scan_en held low, and after sixteen test_clk cycles of
       capture every STATUS is read while res_tvalid is watched. At the final
       netlist, the scan shift check is run on a copy with the test enable
       of slot 3's root gate tied low.
     - tb/caerleon_roc_tb.sv, task check_test_mode, and the target
       check-scan-gate-bad in scripts/checks.mk
   * - Slot sequencer close condition
     - Slot bench driven at the partition's own ports. It sends a stop
       before any start, second stops after partial and empty runs, and
       a run with an interval above 4,096 samples.
     - tb/roc_slot_tb.sv, run as an extra bench of signoff/roc_slot.toml
       with seeds 1 and 2

The slot bench counts in CI. As an extra bench it does not count at a
release, which binds on the design's own bench alone.

3. Bad Inputs
=============

Each new test was seen to fail on the bad inputs in the following table.
The RTL faults were planted in copies of the named file, outside the
repository.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 40 30 30

   * - Bad input
     - Test
     - Result
   * - roc_clk_rst.sv, core synchronizer with its first stage tied high
       (release one edge early)
     - test=resets
     - Fails in case 0, both rounds
   * - roc_clk_rst.sv, core synchronizer with a third stage (release one
       edge late)
     - test=resets
     - Fails in case 1, both rounds, and on earlier register reads
   * - slot_ctrl.sv, close condition of the position stuck at 0
     - Slot bench, seeds 1 and 2
     - Fails at the second stop
   * - slot_ctrl.sv, bit 12 of the interval position cleared
     - Slot bench, seeds 1 and 2
     - Fails on the long run
   * - roc_regs.sv, STATUS without the mask of an off slot in test mode
     - test=regs, seed 5
     - Fails on every slot
   * - Final top netlist, SCE of u_clk_rst.g_slot[3].u_root_gate.u_icg tied
       low instead of to test_mode
     - Scan shift check
     - Fails on chains 18 to 23 only

The failing lines were these, in the order of the table::

  BENCH FAIL: exact core release, case 0 round 0: EPOCH_NUM 0 SAMPLE_IDX 5, but 5 samples were sent (expected 0/4)
  BENCH FAIL: exact core release, case 1 round 0: EPOCH_NUM 0 SAMPLE_IDX 3, but 5 samples were sent (expected 0/4)
  BENCH FAIL: 52679.4 ns: second stop after the first run: 1 records (133 drain words) appeared, expected none
  BENCH FAIL: 2159990.8 ns: record 5 (header 5000d002): 132 words differ from the model in all
  BENCH FAIL: 292091.3 ns: slot 0 STATUS 00000001 in test mode after a shift: an off slot must read OFF with READY and ACTIVE masked
  FAIL  scan  chain 18: expected 621 shifts, pattern out after never (428 unknown bits after 621)
  FAIL  scan  caerleon_roc: 24 of 30 chains shift

The scan target passes only when the check fails on each of chains 18 to
23 and reports 24 of 30 chains. Its steps run with the pin tied high
instead failed, with every chain shifting. In the planted
netlist every bit after the expected length is unknown, because the
functional enable flop starts unknown in the simulation and the gate passes
it to slot 3's clock.

4. STATUS in Test Mode
======================

The first version of the test-mode step expected READY high on every off
slot. It followed a sentence then added to Caerleon-ROC Ports and
Registers, section 6, which said that an off slot's status reaches STATUS
in test mode as that of a slot out of reset. The design does not do this,
and the step failed on it for every slot::

  BENCH FAIL: 292091.3 ns: slot 0 STATUS 00000004 in test mode after a shift: READY low, but test mode opens the root gate of an off slot and holds its reset off

STATUS follows the run sequencer, which masks READY and ACTIVE while it
holds a slot off, in test mode too. Section 6 now states this, and the step
checks it. After the capture cycles every off slot must read OFF high,
READY, ACTIVE and STOPPING low and bits 31:4 zero, and res_tvalid must stay
low from the first capture cycle to the last read.

The step first began with twelve shift cycles, which failed on res_tvalid
in the gate-level runs, because on the scan-stitched final netlists a shift
loads scan data into every flop and leaves the functional state undefined.
The shift was taken out, and scan_en stays low for the whole step.

The corrected step no longer tells the root gate's test enable apart. The
first version failed the copy with slot 3's test enable inverted in
roc_clk_rst.sv only through READY, and the corrected step passes it. That
mutant survives in this run (section 6), and the fault is shown at the
final netlist by check-scan-gate-bad instead.

5. Results
==========

Both levels were run with the repository's configurations::

  signoff run signoff/caerleon_roc.toml --only bench,mutants,coverage -j 4
  signoff run signoff/roc_slot.toml --only bench,mutants,coverage -j 4

The sign-off printed these lines for the top and then for the slot::

  PASS  bench        19 of 19 items passed, 62 s
  PASS  coverage     3 of 3 items passed, 66 s
  PASS  mutants      2 of 2 items passed, 450 s

  PASS  bench        15 of 15 items passed, 85 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  mutants      2 of 2 items passed, 269 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release

The figures before and after are compared in the following table. The
slot's own-bench figures are the ones that bind at a release. The slot RTL
has changed since b02 (the slot's reset tree, commit f488088), so the two
slot columns need not count the same mutants.

.. list-table:: Mutants and coverage
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - b02
     - b03 (this run)
   * - Top mutants caught, all
     - 26 of 30
     - 27 of 30 (90%)
   * - Top mutants caught, control
     - 18 of 20
     - 18 of 20 (90%)
   * - Slot mutants caught, all, own bench
     - 29 of 30
     - 28 of 30 (93.3%)
   * - Slot mutants caught, all, with the slot bench
     - not run
     - 29 of 30 (96.7%)
   * - Slot mutants caught, control, own bench
     - 18 of 20
     - 18 of 20 (90%)
   * - Slot mutants caught, control, with the slot bench
     - not run
     - 19 of 20 (95%)
   * - Top line and branch coverage
     - 99.1%, 99.1%
     - 99.2%, 99.2%
   * - Slot line and branch coverage
     - 100%, 100%
     - 100%, 100%

The core synchronizer mutant (top mutant 26) is now caught by test=resets.
In the slot's draw, the slot bench catches the close condition (mutant 92)
and bit 12 of the position (mutant 0), which the top bench misses. The
extra bench passed on the design with both seeds.

6. Survivors
============

The survivors of this run are listed below with the reason that no input
sequence at the ports can show them.

Top mutant 5, out_valid of the sample crossing never reset.
  The flop loads take, which is low throughout a core reset because the
  settle counter and the front's synchronizer are held. It therefore clears
  at the first clk_core edge of a reset that lasts at least 35 cycles
  (Caerleon-ROC Functional Specification, section 8.1), and its only
  reader, the sample broadcast, is held by the same reset.

Top mutant 17, output of CIC flop comb5_prev[6] inverted.
  The inverted output also feeds the flop's hold path, so the stored bit
  toggles at each of the nine edges between two decimation edges. An odd
  count of toggles restores the true value at every decimation edge, the
  first one after reset included, and the comb output is taken only there.

Top mutant 25, test enable of slot 3's root gate inverted.
  In function mode the gate then stays open, which only adds edges while
  the slot is idle before its reset asserts and while every slot flop is
  held in reset. In test mode the gate follows the functional enable, which
  is low only while the slot is off or closing. Such a slot has no run,
  STATUS masks its READY and ACTIVE, and leaving test mode asserts its reset
  again. The RTL has no scan chains, so the fault is shown at the netlist
  instead (section 3).

Top mutant 94, close condition of the slot position stuck at 0.
  The stale position can only close a second interval at a second stop
  before the slot reset. The run sequencer sends one stop per run and then
  asserts the raw slot reset, which clears the position (Caerleon-ROC
  Ports and Registers, section 4). The slot bench catches this mutant in
  the slot's own draw.

Top mutant 96, load condition of the crossing's output inverted.
  The output registers then load the held sample in every cycle but the
  take cycle. The held sample changes only at a launch and is stable for at
  least three clk_core cycles before take rises, so in the take cycle the
  registers already hold it, and they are read only with out_valid.

Slot mutant 2, bit 1 of read_entry stuck at 0 in the direct-lag read.
  The change selects held entry 1 for read_entry 3. read_entry is reset to
  0 and counts 0, 1, 2 and back to 0, so it never holds 3. The mutant is
  equivalent, although the sign-off's proof did not settle it.

Slot mutant 103, ~a_free stuck at 1 in the term of read_b.
  Port B then also reads the word that the drain reads through port A, in
  cycles that the map pass leaves port B free. A true port-B read happens
  only while port A is busy, so an added read never shares its cycle.
  Reads have a fixed latency, so the added data reaches b_capture in a
  cycle whose pushed word is tagged port A, and the read writes nothing.

7. Open Points
==============

The scan target sees the planted fault as unknown bits, because its
simulation starts from unknown values. From a known start the enable flop
would hold shifted pattern bits and slot 3 would lose shifts instead, which
was not run. The scan target was run on copies of the final netlists of
both levels as they stood at the time of this run. The arguments of
section 6 were not proved by a formal tool.
