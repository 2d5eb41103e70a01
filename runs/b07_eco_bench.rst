.. ----------------------------------------------------------------------------
.. b07_eco_bench.rst
.. Testbench, model and faults of release 1.5
.. ----------------------------------------------------------------------------

==============================================
b07 Testbench, Model and Faults of Release 1.5
==============================================

1. Cause
========

Release 1.5 changes two things at the top. The capture register forms x_q
as the bitwise complement of adc_q (Caerleon-ROC Functional Specification,
section 2.1), and ID reads 0x524F4302 (Caerleon-ROC Ports and Registers,
section 3). The RTL change is eco/rtl_flight.patch. The testbench, the
reference model and its tests are locked at release 1.4, so they were
changed as patches in eco/ (bench_flight.patch, model_flight.patch), which
make applies to the copies under build/eco. The ECO's vector files are in
tests/cases/eco, and its planted faults are [[fault]] entries of
signoff/caerleon_roc_eco.toml with their patches in the same folder.

The revision change lands at the core-side read-data register, where a
misplaced select or a reset term would change other reads or the answers
around a reset. The new register tests follow the failing cases of the
review of the ECO plan (finding M1).

2. Release 1.4's Testbench on the ECO RTL
=========================================

Release 1.4's testbench was run once on the patched RTL with the sign-off's
design and bench checks. All twelve runs fail, each first on the ID value,
and every run with records also on the Q sign, as the following lines show::

    fail run/test=workload: BENCH FAIL: 651.3 ns: ID after reset: register 000 reads 524f4302, expected 524f4301
    BENCH FAIL: slot 0 run 0 record 0 (header 40020000): interval 0 word 1 is ffaaff6b, model 0073fff2
    BENCH FAIL: slot 0 run 0 record 0 (header 40020000): 132 words differ from the model in all

With only the reference CIC changed, every record matched the RTL, but
test=allclose, test=stopmid and test=backpressure failed on their own
scenario checks (``bench: clamp kinds: slot 0 run 2 interval 0 clamped
kinds 00, planned 01``). Their saturation phases plan each clamp from a
steady level at the capture register, which the ECO turns over in Q. The
DC stimulus now drives adc_q with the complement of the planned level,
and the three runs pass again.

3. Changes
==========

The testbench changes are listed in the following table. The twelve runs
keep their names and plusargs, since the bench already has the twelve
runs that the sign-off allows, and each new test is a phase of one of
them.

.. list-table:: Testbench changes
   :header-rows: 1
   :widths: 22 56 22

   * - Location
     - Change
     - Finding or fault
   * - Reference CIC
     - x_q is taken as -1 - adc_q. The DC stimulus drives the complement
       of the level that the capture register is to form
     - Section 2.1, fault_eco_adc_q_bit0
   * - Every run
     - ID_VALUE is 0x524F4302, checked after power-up in every run
     - fault_eco_id_bit0
   * - test=vectors, test=long
     - The files of tests/cases/eco are read in place of the base files
     - fault_eco_adc_q_bit0
   * - test=regs
     - ID is read before and after EPOCH_LEN (0x004) and an unlisted
       address of index 0 (0x040), and after writes of its complement and
       of all ones to 0x000. EPOCH_LEN and SCRATCH are then read back
     - M1, fault_eco_id_select_epoch_len, fault_eco_id_select_any_block,
       fault_eco_id_write_stores
   * - test=regs, test=resets, test=reset_all
     - From the first pclk cycle after a core release, ID is read back to
       back until it is answered without apb_slverr. Every answer with
       apb_slverr must read zero, the first other answer must read ID, and
       EPOCH_LEN read right after it must read its reset value. This runs
       after both core releases of test=regs, after each of the 29
       rst_core_n resets of test=resets (ID first in every other one,
       EPOCH_LEN first in the rest, whose apb_slverr answer must now also
       read zero) and after every reset together in test=reset_all
     - M1, fault_eco_id_error_answer
   * - test=resets
     - After each of the eight presetn resets, ID and SCRATCH are read
       back to back from the first cycle after the release, ID first in
       half of them. Both must be answered without apb_slverr
     - M1, fault_eco_id_bit0
   * - test=regs, test mode
     - Slot 0 runs on test_clk, is stopped within an interval, restarted
       with an epoch too long to end and stopped again before its first
       sample. Test mode holds the slot reset inactive, so the slot keeps
       its state, and no word may follow the second stop. A check that the
       first stop closed a partial record keeps the phase from passing
       vacuously
     - Survivor 95, mutant_top95_position

In every rst_core_n case the first access after the release was answered
with apb_slverr, and the next one normally, so both outcomes are checked.
Both presetn and rst_core_n end with an access possible, and the other two
resets never block the APB side (section 8.2 of the specification).

The model patch adds capture(), which forms x_i and the complemented x_q,
and cic() decimates what it forms. tests/model/test_capture.py checks every
code's mirrored mid-rise level, the Q rail against the I rail fed with the
complement, and a capture register that starts at 0. Every new model test
but the range check failed on the release 1.4 model with a capture() that
passes adc_q through.
The model has no register file, so the ID value is checked by the
testbench alone. ``make vectors-eco`` writes the ECO's vector files with
the patched generator, and ``make model-test-eco`` runs the patched tests
from build/eco against them (237 passed). They failed with release 1.4's
sample and record files in their place.

4. Planted Faults
=================

The faults of the ECO configuration are listed in the following table,
with the run that the sign-off requires to fail. The last column gives the
new check that was seen to fail on each, from the sign-off's fault logs.

.. list-table:: ECO faults
   :header-rows: 1
   :widths: 30 16 54

   * - Patch
     - Run
     - New check seen failing
   * - fault_eco_adc_q_bit0
     - test=vectors
     - Every run with records, test=vectors against the ECO's files
       (``interval 0 word 1 is 004bfff9, model 0049fffc``)
   * - fault_eco_id_bit0
     - test=regs
     - ``ID after a write of its complement: register 000 reads 524f4303``,
       and the ID reads after every presetn and rst_core_n of test=resets
   * - fault_eco_id_error_answer
     - test=resets
     - ``rst_core_n at offset 0 cycles: ID read answered with apb_slverr
       returned 00000003``
   * - fault_eco_id_select_epoch_len
     - test=regs
     - ``first core release: EPOCH_LEN right after ID: register 004 reads
       001f4003``, also in test=resets and test=reset_all
   * - fault_eco_id_select_any_block
     - test=regs
     - ``unlisted read of index 0 right after ID: erroneous read of 040
       returned 00000003``
   * - fault_eco_id_write_stores
     - test=regs
     - ``SCRATCH after writes to ID: register 020 reads ffffffff, expected
       00000000``
   * - mutant_top95_position
     - test=regs
     - ``test mode restart: slot 0 sent 133 words after a run stopped before
       its first sample``

Release 1.4's 17 faults were carried with their patches moved to the
build/eco paths, each named for the same run as in the base. The apb_slverr
answer check after a core release also catches
mutant_seed2_top108_reset_read in test=resets (``EPOCH_LEN read answered
with apb_slverr after core reset returned 00000003``), which release 1.4's
test=resets passed.

5. Mutants and Coverage
=======================

The sign-off's function checks ran on the ECO configuration with
``signoff run signoff/caerleon_roc_eco.toml --only
lock,design,bench,mutants,coverage -j 5``, with the default mutant draw
(seed 1). Its figures are listed in the following table, before and after
the test-mode phase.

===============================  ==================  ==================
Figure                           First run           After
===============================  ==================  ==================
Bench runs passed                12 of 12            12 of 12
Mutants, all                     27 of 30 (90.0%)    27 of 30 (90.0%)
Mutants, control                 18 of 20 (90.0%)    19 of 20 (95.0%)
Lines, branches                  99.24%, 99.19%      99.24%, 99.19%
Testbench time, twelve runs      25.65 s             26.39 s
===============================  ==================  ==================

The release bars are 85% and 70% for the mutants and 90% for lines and
branches. The draw hits the new complement once (number 12, bit 0 of
~adc_q stuck at 0), which test=vectors catches.

The survivors are answered in the following list.

- 5, out_valid of the sample crossing never reset. The flop then loads
  take at every clk_core edge of a core reset. take is low throughout the
  reset, because the crossing's settle count is held at zero, so the flop
  clears at the first clk_core edge. A core reset lasts at least 250 ns
  with clk_core running (specification, section 8.1), and the sample
  broadcast, its only reader, is held by the same reset. In test mode no
  reset acts. The mutant changes no output.
- 6, bit 16 of a cubic word loaded into slot 3's ring inverted. The
  drawn mutant hits the direct Doppler word (word 11) only. test=long of
  the ECO testbench (100,024 samples, outside the twelve runs) fails on it
  at slot 3, record 92 (``word 1 is fe4bff6b, model fe4aff73``), and
  passes on the unmutated RTL in 149 s. The patched model, with that word
  alone inverted, places the first difference at the same record and word.
- 18, bit 6 of channel 0's comb5_prev inverted. The inverted bit also
  feeds the register's hold path, so it turns over at each of the nine
  clk_adc edges between two decimation edges, and from reset to the first
  decimation edge. After an odd number of turns the comb reads the loaded
  value again, and comb5_prev is read only at a decimation edge, where the
  crossing's held sample takes the comb output. The mutant changes no
  output. Channel 0 is x_i, which the ECO does not change.
- 97, the load condition of the crossing's out_q inverted. out_q then
  loads held_q at every edge but the take edge, so it holds the word of the
  edge before. held_q changes only at a launch, which also flips the
  toggle, and the toggle passes three clk_core flops before take. Launches
  are ten clk_adc edges apart, at least 67 clk_core cycles (specification,
  section 2.3), and in test mode both halves run on test_clk, so held_q is
  the same at the take edge and the edge before. out_q is read only with
  out_valid. Only a front more than about 20 times faster than the stated
  clk_adc could tell it, and the fast front of test=overrun's late-sample
  phase compares no sample data.

6. Runs
=======

The runs made are listed in the following table, each with five threads at
most.

.. list-table:: Runs
   :header-rows: 1
   :widths: 62 38

   * - Command
     - Result
   * - ``signoff run signoff/caerleon_roc_eco.toml --only design,bench``
       with release 1.4's testbench
     - bench 0 of 12 runs
   * - ``signoff run signoff/caerleon_roc_eco.toml --only faults -j 5``
     - 24 of 24 faults caught
   * - ``signoff run signoff/caerleon_roc_eco.toml --only
       lock,design,bench,mutants,coverage -j 5``
     - all five checks pass
   * - ``signoff run signoff/caerleon_roc.toml --only lock,design,bench -j 3``
     - lock, design and bench pass, bench in 78 s
   * - ``make model-test-eco`` and ``make model-test``
     - 237 and 215 passed
   * - test=long on the ECO RTL, unmutated and with mutant 6
     - pass and fail

The base configuration's run was made with three threads, beside the two
single-core long runs. The long runs used the binary of the sign-off's
mutant check with +test=long, so they stand outside every make target.

7. Weak Points and Not Done
===========================

- The gate-level runs, the ECO netlist and the whole sign-off of the ECO
  configuration were not part of this run. The whole runs of run s09 gave
  them: gatesim passed every run on the synthesized and on the ECO's final
  netlist, the new register tests included (finding M1).
- Survivor 6 shows at record 92 of a 100,024-sample run, a margin of about
  8,000 samples. The long test's patch mutant_top6_cubic inverts all four
  cubic words and shows at record 42, so make long-test-bad does not
  measure the drawn mutant. make long-test-eco runs test=long on the
  patched sources (411 s, passed); it plants no fault.
- The apb_slverr answers after a core release are checked only for ID and
  EPOCH_LEN. Registers read later in the same window are not.
- The test-mode phase relies on slot 0 accepting samples at one sample
  every ten test_clk cycles, with most dropped as late. Its vacuity check
  fails the run if the first stop closes no partial record.
- The guards of the ID reads after a release (an access that does not
  complete, or 16 answers with apb_slverr) were not seen to fail.
- vectors-eco and model-test-eco are in the README's list of make
  targets, and CI runs the ECO's function checks and patched model tests
  (run s09).

8. Direct Lags on the Limits
============================

Survivor 2 of the second mutant draw on the ECO configuration (seed 2)
inverts bit 7 of the accumulator in the clamp test of slot 3's direct
lags. The flag then differs only while lag 0's sum lies within 128 of a
limit. The limit phase of test=allclose brought the direct lags of slots 0
and 1 to the limits and held those of slots 2 and 3 near zero, so no run
reached the mutant.

The limit phase now runs two more rounds, in-phase and quadrature, on the
direct lags alone, with every map carrier turning a quarter cycle a sample.
Each slot runs one row of the phase's table, as listed in the following
table. Every header's bit 31 is compared with the model as before, and a
check that each planned lag holds the limit keeps the rounds from passing
vacuously.

=====  =====  ======  ======  =======  ==============  =============
Slot   Row    Chip    K       L        Lag 0 sum       Bit 31
=====  =====  ======  ======  =======  ==============  =============
0      2      1       230     373      +32,768         1
1      1      0       230     373      -32,768         0
2      0      1       201     374      +32,767         0
3      1      0       230     373      -32,768         0
=====  =====  ======  ======  =======  ==============  =============

With steps of 86 and 89, a sum that ends on a limit passes through the
last 128 codes before it, where the mutant flags a clamp that did not
happen. A sum that clamps one step beyond shows nothing, because the
false clamp of the step before sets the flag that the true clamp would
have set. The watchdog of test=allclose is raised from 2.2 to 2.7 ms of
simulated time.

The mutant is planted as mutant_seed2_top2_direct_flag, in every slot.
With it in slot 3 alone, in a build made for the purpose, test=allclose
failed only in the two new rounds::

    BENCH FAIL: slot 3 run 6 record 24 (header c0175003): interval 0 saturated bit 1, expected 0
    BENCH FAIL: 2117411.3 ns: limit sums, direct lags, in-phase, slot 3: 373 samples with saturated bit 1, planned 373 samples with bit 0

The function checks of the sign-off gave the figures in the following
table, before and after the new rounds.

===============================  ==================  ==================
Figure                           Before              After
===============================  ==================  ==================
Bench runs passed                12 of 12            12 of 12
Mutants, all (seed 1)            27 of 30 (90.0%)    27 of 30 (90.0%)
Mutants, control (seed 1)        19 of 20 (95.0%)    19 of 20 (95.0%)
Lines, branches                  99.24%, 99.19%      99.24%, 99.19%
Testbench time, twelve runs      26.39 s             28.60 s
test=allclose alone              3.7 s               4.6 s
===============================  ==================  ==================

The survivors of the default draw are 5, 6, 18 and 97, as in section 5.
The sign-off's fault check then caught all 25 faults, the new one by
test=allclose (``slot 1 run 4 record 20 (header c0175001): interval 0
saturated bit 1, expected 0``), and the second draw on the new testbench
(--seed 2) caught 27 of 30 and 18 of 20, against 26 of 30 and 18 of 20
before: survivor 2 is caught, and the other survivors, 15, 20, 25, 96 and
104, are those that run b04 argued (run b06).
