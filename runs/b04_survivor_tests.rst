.. ----------------------------------------------------------------------------
.. b04_survivor_tests.rst
.. Tests for the mutant survivors of release 1.1
.. ----------------------------------------------------------------------------

===============================
b04 Tests for Mutant Survivors
===============================

1. Cause
========

Release 1.1 left eight mutant survivors in the sign-off's default draw,
five at the top and three in the slot, each on a written argument rather
than a test (runs b03 and s04). Three of them pointed at plain holes in the
testbench: no run stopped a slot within a direct-lag step, no run passed
sample 65,536 of an epoch, and no run came near the sample at which a
flipped bit of a cubic coefficient shows. A second draw of mutants
(``--seed 2``) on the release 1.1 testbench left eleven survivors at the
top and five in the slot, below the all-mutant bar of 85% at both levels.

The RTL, constraints and flow of release 1.1 were held unchanged. The
testbench, the slot bench and the own scripts were extended, and every
survivor of both draws was either caught by a new test or argued from the
specification. No new test found a fault of the design.

2. Tests Added
==============

The tests are listed in the following table. The twelve runs of the
design's testbench keep their names, and each new test is a phase of one
of them.

.. list-table:: Tests added
   :header-rows: 1
   :widths: 22 56 22

   * - Location
     - Test
     - Catches
   * - test=stopmid
     - Slots 0 and 3 are stopped 37 times each while slots 1 and 2 run,
       each stop timed from the testbench's own clock edges so that it
       reaches the slot in a chosen cycle of a map pass. Together the stops
       meet every cycle of the pass, the idle cycle before it and, in both
       slots, each of the four direct-lag steps. Every record is compared
       with the model.
     - fault_stop_drops_direct_step
   * - test=overrun
     - res_tready is held low twice more, once slot 0 has sent 111 words of
       a record, until slots 0 and 3 have each closed one more interval. A
       third bank then closes while a record waits with its direct lags
       unsent.
     - Top 17 of draw 1
   * - test=overrun, late-sample phase
     - The epoch in progress is 68,000 samples long. EPOCH_NUM and
       SAMPLE_IDX are read at sample 66,000 of the epoch and after its end,
       with the front paused, and compared with the samples sent.
     - Top 105 of draw 1
   * - test=allclose
     - A backlog of three records in every slot, a slow drain with
       res_tready high for one cycle in four to nine, in which each burst
       must go to the next slot in turn and hold 16 words unless it ends a
       record, and START_EPOCH of every slot at the end of the run.
     - Top 6, 16, 90 and 107 of draw 2
   * - test=regs
     - Every writable configuration bit set and read back, APB reads with
       the core in reset (apb_slverr and zero data), and the resets held
       low in test mode while the front and the through bus keep running.
     - Top 13 and 108 of draw 2, fault_adc_sync_no_bypass
   * - test=reset_all
     - All four slots restart so that sample 0 reaches them just after
       their reset ends, and rst_core_n is asserted twice while records
       drain, once in the cycle where the slots fold a code index. The
       first record of every restarted run is compared with the model.
     - fault_slot7_foldstep_hold, fault_drain_waiting
   * - Slot bench
     - The coefficient words of each epoch start one word later than in
       the epoch before, the specular delay word is held back after a slot
       reset, sts_idle must stay low while the slot is active, and
       drn_data and drn_last must read zero from a slot reset to the first
       drain word.
     - Slot 0, 5 and 11 of draw 2, fault_slot17_outdata_hold
   * - make long-test
     - 100,024 samples of an epoch of the reset length (2,048,000), every
       record of the four slots compared with the model, the epoch
       registers read at sample 66,000. Slot 0's interval is 5,000 samples.
     - Top 6 and 105 and slot 1 of draw 1
   * - make check-direct-close
     - Proof on the slot's sequencer and map stage that no interval close,
       at the end of a pass or after a stop, comes in the cycle after a
       direct-lag step.
     - The planted stop close that ignores the map stage

The stop phase was checked once with a print of the slot's pass count in
a scratch copy of the RTL, which is not committed. The predicted and
actual counts agreed at all 74 stops.

3. Planted Faults
=================

Each new test was seen to fail on a planted fault, a patch in tests/cases
whose first lines say that it is a deliberate test fault. The faults of
the design's testbench are [[fault]] entries of signoff/caerleon_roc.toml
and signoff/roc_slot.toml, which the sign-off plants in a copy of the
project, and those of the slot bench run through make check-slot-bench.
Run b04 of the sign-off passed 13 of 13 faults at the top and 8 of 8 in
the slot. The long test's faults run through make long-test-bad, each in
about 7.5 minutes on one core.

A mutant whose reset is lost keeps its reset pin inactive in the sign-off,
so the flop loads its input at every clock edge during the reset. A
patch that takes out the reset assignment gives a flop that holds its
value through the reset instead, which is a different and stronger fault.
The three such patches are named fault_*_hold and are listed as planted
faults, not as the mutants.

.. list-table:: Planted faults and their first failing lines
   :header-rows: 1
   :widths: 34 22 44

   * - Patch
     - Check
     - First failing line
   * - mutant_top17_hold
     - test=overrun
     - slot 3 run 0 record 2 (header 0002402b): interval 2 word 3 is
       001d0009, model ffb1ff83
   * - mutant_top105_index
     - test=overrun
     - late samples, index past 65,535: EPOCH_NUM 8 SAMPLE_IDX 464, but
       66513 samples were sent (expected 8/66000)
   * - fault_stop_drops_direct_step
     - test=stopmid
     - slot 0 run 9 record 12 (header 50004000): interval 0 word 1 is
       00040003, model fff3fff2
   * - mutant_seed2_top6_burst_bit2
     - test=allclose
     - slow drain: slot 0 burst of 12 words ended before its record's last
       word while slot 1 waited
   * - mutant_seed2_top107_burst_kept
     - test=allclose
     - slow drain: slot 1 burst of 12 words ended before its record's last
       word while slot 2 waited
   * - mutant_seed2_top90_held_entry
     - test=allclose
     - slot 2 run 1 record 10 (header 0002003e): interval 3 word 1 is
       ffe30053, model 00270003
   * - mutant_seed2_top16_start_epoch
     - test=allclose
     - slot 0: START_EPOCH 7 at epoch 7, but the last run started at
       epoch 4
   * - mutant_seed2_top13_interval_bit14
     - test=regs
     - CFG_INTERVAL with every bit set: register 104 reads 0000bfff,
       expected 0000ffff
   * - mutant_seed2_top108_reset_read
     - test=regs
     - read of SCRATCH with the core in reset: erroneous read of 020
       returned 3c5a96e1
   * - fault_adc_sync_no_bypass
     - test=regs
     - test mode with the resets low: SAMPLE_IDX 9, then 9 60 test_clk
       cycles later, expected 4 to 8 samples more
   * - fault_top5_outvalid_hold
     - test=resets
     - rst_core_n at offset 4 cycles: EPOCH_NUM 0 SAMPLE_IDX 4, but 4
       samples were sent (expected 0/3)
   * - fault_slot7_foldstep_hold
     - test=reset_all
     - slot 0 run 2 record 5 (header 40020000): interval 0 word 2 is
       000d0036, model fff3fff4
   * - fault_drain_waiting
     - test=reset_all
     - slot 3 run 2 record 3 (header 0000000f): count 0 outside 1 to 32
   * - mutant_seed2_slot0_coef_hit
     - slot bench
     - record 1 (header 40020002): word 1 is fff300c7, model 0152003c
   * - mutant_seed2_slot5_idle
     - slot bench
     - sts_idle 1 while sts_active has been high for 3 cycles
   * - mutant_seed2_slot11_ring_reset
     - slot bench
     - record 5 (header 41003002): 128 words differ from the model in all
   * - fault_slot17_outdata_hold
     - slot bench
     - drn_data 001f003a drn_last 0 after a reset and before the first
       drain word
   * - mutant_top6_cubic
     - make long-test
     - slot 2 run 0 record 20 (header 005dc142): interval 20 word 69 is
       008701b7, model 007d01b8, and slot 3 run 0 record 42 (header
       003e82ab): interval 42 word 5 is 00c2fe2c, model 00cafe28
   * - mutant_top105_index
     - make long-test
     - long run, index past 65,535: EPOCH_NUM 0 SAMPLE_IDX 464, but 66001
       samples were sent (expected 0/66000)
   * - mutant_slot1_position
     - make long-test
     - slot 0 run 0 record 0 (header 506a0000): interval 0 word 1 is
       013bfd17, model 0406fe9f
   * - stop_close_ignores_map.sed
     - check-direct-close
     - Assert failed in direct_close_check

4. Long Run
===========

make long-test runs the testbench's run test=long in the simulator on one
core. The front gets the vector stimulus and every slot entry 0 of the
vector coefficients, so that the Python model repeats the run, and the
slots run intervals of 5,000, 2,048, 1,500 and 1,000 samples. The run
passes only with BENCH PASS, no BENCH FAIL and every slot's records
holding at least 100,000 samples. Its figures are listed in the following
table.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Samples broadcast                           100,024 (49 ms simulated)
Records checked                             237 (20, 49, 67 and 101 a slot)
Run time, one core                          443 s with the build, under load
First output that the cubic fault changes   Doppler words at sample 6,310
First record that the cubic fault changes   slot 3, record 42 (sample 42,218)
==========================================  ==================================

The last two rows are for slot 3, where the drawn mutant sits, and make
long-margin finds them with the Python model, run with and without the
inverted bit on slot 3's coefficients. The planted fault inverts the bit
in every slot, and slot 2's coefficients show it sooner, in its record
20 (samples 30,000 to 31,499). Run s04 had argued that the fault shows only
after about 94,000 samples, when a Doppler output moves by a whole bit.
It shows far sooner, because a small error only has to carry a truncated
product across its rounding boundary, and the long run of 100,000 samples
is justified by the record at sample 42,218 with margin.

The long run stops at sample 100,024 and does not reach the end of an
epoch of 2,048,000 samples, which would take about 2.5 hours in the
simulator. Its check of three waiting banks, which sums every sample each
microsecond, is left out, since the twelve runs keep it.

5. Results
==========

The sign-off's function checks ran on commit c4cac99 with four to five
threads. The mutant figures of both draws are listed in the following
table, before (release 1.1's testbench) and after. At a release only the
design's own testbench counts, so the slot's figures with the slot bench
apply in CI alone.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 40 30 30

   * - Draw and figure
     - Release 1.1
     - After
   * - Draw 1, top, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - Draw 1, slot with the slot bench, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Draw 1, slot at a release, all and control
     - 86.7%, 90.0%
     - 90.0%, 90.0%
   * - Draw 2, top, all and control
     - 24 of 30, 15 of 20
     - 27 of 30, 18 of 20
   * - Draw 2, slot with the slot bench, all and control
     - 25 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Draw 2, slot at a release, all and control
     - 83.3%, 95.0%
     - 83.3%, 95.0%

In draw 2 the slot's own testbench still misses three of the five
survivors, which only the slot's own ports can show, so the slot's
release figure for that draw stays at 83.3%, below the bar of 85%. The
default draw, which binds at a release, gives 90.0%.

Coverage is listed in the following table. Lines and branches are the
sign-off's figures. Toggles come from make coverage-toggle, which counts
the rise and the fall of every bit of the RTL over the twelve runs, and
whose floors are the release 1.1 figures.

=====================================  ===================  ===================
Figure                                 Release 1.1          After
=====================================  ===================  ===================
Top lines, branches                    99.219%, 99.165%     99.219%, 99.165%
Slot lines, branches                   100%, 100%           100%, 100%
Toggles, whole RTL                     89.91% (18,885)      91.67% (19,255)
Toggles, slot instances                94.68% (7,796)       94.95% (7,818)
Testbench time, twelve runs            32.97 s (run s05)    33.75 s
=====================================  ===================  ===================

The toggle counts are out of 21,004 points for the whole RTL and 8,234
for the slot. The bench time was read under a load of about eight busy
cores. The idle pre-edge ticks that the testbench now leaves out cut its
instruction count by 15% (140.5 against 165.6 billion instructions over the
twelve runs, measured before the new phases), which pays for most of the
new phases.

6. Survivors
============

Each survivor of either draw that no test catches in the design's own
testbench is listed below with its outcome. Where the argument names a
condition, the specification's section guarantees it and the run named
exercises it.

Draw 1, top 5, out_valid of the sample crossing never reset.
  With its reset pin inactive the flop loads take at every clk_core edge
  during a reset, and take is low throughout a core reset because the
  settle count is held at zero. The flop therefore clears at the first
  clk_core edge of any core reset, which lasts at least 250 ns with the
  clock running (Caerleon-ROC Functional Specification, section 8.1), and
  its only reader, the sample broadcast, is held by the same reset.
  test=resets asserts rst_core_n while out_valid is high. The fault in
  hold form fails test=resets. Draw 2's control mutant 96 is the same.

Draw 1, top 6, bit 16 of a loaded cubic coefficient inverted.
  Caught by make long-test (section 4), which is outside the twelve runs.

Draw 1, top 16, CIC comb flop with an inverted output.
  The inverted output also feeds the flop's hold path, so the stored bit
  toggles at each of the nine edges between two decimation edges, also
  from reset to the first output (Caerleon-ROC Functional Specification,
  sections 2.2 and 8.1). The value is right at every decimation edge,
  the only edge at which it is read. test=resets covers every decimation
  phase, with clk_adc running and stopped.

Draw 1, top 95 and slot 92, the position not cleared at a stop's close.
  A stale position matters only at a second stop before a reset. The run
  sequencer sends one stop for each run and resets the slot before any
  restart, and a run bit set while stopping waits for OFF (Caerleon-ROC
  Ports and Registers, sections 4 and 7). test=stopmid runs the revealing
  sequence at the top. The slot bench, at the slot's own ports, catches
  it.

Draw 1, top 97, load condition of the crossing's output inverted.
  The held sample changes only at a launch, which also flips the toggle,
  and the toggle reaches take through three flops, so the held word is
  stable at the take edge and the edge before. Samples are at least 67
  core cycles apart (Caerleon-ROC Functional Specification, section 2.3)
  and out_q is read only with out_valid. test=resets resets the front at
  each of 84 core-cycle offsets. The late-sample phase of test=overrun,
  whose fast front is outside the specification, does break the
  condition, but it compares no sample data.

Draw 1, slot 1, bit 12 of the interval position stuck at 0.
  Caught by the slot bench and by make long-test. An interval of more than
  4,096 samples in the twelve runs would cost 3 to 5 s of the bench's 40 s.

Draw 1, slot 7, fold_step never reset.
  With its reset pin inactive the flop loads use_start, which the slot
  reset holds at zero, so it clears at the first slot clock edge of any
  restart. The root gate opens and two edges pass before the raw slot
  reset is released (Caerleon-ROC Ports and Registers, section 4). The
  new phase of test=reset_all resets slots with fold_step high, and the
  fault in hold form fails it.

Draw 1, slot 17, out_data never reset.
  At the top the arbiter takes drn_data only with drn_valid (Caerleon-ROC
  Ports and Registers, sections 2 and 5.2). The slot bench reads drn_data
  from each slot reset to the first drain word and catches it.

Draw 1, slot 103, port-B read term stuck at 1.
  The extra port-B read comes only in cycles where port A reads for the
  drain and is tagged as a port-A word, and reads have a fixed latency, so
  its data never reaches a true port-B push. A true port-B read needs port
  A busy (Caerleon-ROC Functional Specification, sections 6.1 and 6.3).
  test=workload and test=backpressure check every map word.

Draw 2, top 14, second stage of the sample request synchronizer inverted.
  The synchronized toggle and its previous copy are both inverted from the
  second core edge after the release, so only the first comparison
  differs, and the core half waits four clk_core edges before it compares
  (Caerleon-ROC Functional Specification, sections 2.3 and 8.2).
  test=resets and test=reset_all release the core at every phase.

Draw 2, top 20, bit 13 of the upper half of OVERRUNS stuck at 0.
  The bit first matters at the 536,870,912th overrun. Each overrun needs
  an interval of at least 32 samples, so the count takes at least 7,850 s
  of operation, over 10^7 s of simulation.

Draw 2, top 25, test-mode bypass of slot 0's reset synchronizer stuck off.
  The top drives each slot's raw reset from its release or test_mode, so
  in test mode the bypass only shortens a release by two test_clk edges on
  a slot that is off. Such a slot gets no start, STATUS masks its READY
  and ACTIVE (Caerleon-ROC Ports and Registers, section 6), test_mode is
  static (section 1) and leaving test mode resets the slot again. The
  test-mode step of test=regs exercises it. The scan check on a netlist
  would show it and was not run with this fault.

Draw 2, top 104, the root gate of slot 1 kept open after a stop.
  The slot gets one extra clock edge at the step from CLOSE to OFF, the
  edge at which its raw reset asserts, and stays in reset while its clock
  runs (Caerleon-ROC Functional Specification, section 8.1). The top masks
  its status and drain valid while it is off. Only power changes. Every
  stop of every run exercises it.

Draw 2, slot 0, 5 and 11.
  Caught by the slot bench. At the top the coefficient store sends a
  slot its sixteen words in order in consecutive cycles, so the last word
  held on the coefficient port is word 15 or, after a reset, none
  (Caerleon-ROC Functional Specification, section 4.2). The sequencer
  reads sts_idle only after a stop, when active is already low
  (Caerleon-ROC Ports and Registers, section 4). Every ring element is
  rewritten before its first use in a run (Caerleon-ROC Functional
  Specification, sections 5.1 and 8.1).

Draw 2, slot 1 and 23, extra port-A reads of a map macro.
  Port A never writes, and its data is taken only three cycles after a
  read that the original also makes. These are reads that no output
  uses. test=workload, test=backpressure and test=overrun check every map
  word.

7. Not Checked and Weak Points
==============================

The hold point of test=overrun, 111 words into a record, was found with
the scratch probe, and only 110 to 113 work for both slots. The testbench
does not check that its hold still lands in that window, so a later
change could stop it catching the held-entry fault without a failure. The
same fault on entry 0 alone is not caught.

The stop phase of test=stopmid takes its latencies from the RTL. If they
change, the sweep shifts without a failure. The slow-drain check of
test=allclose assumes that an active slot never runs out of buffered words
when res_tready is high one cycle in four, which Caerleon-ROC Ports and
Registers, section 5.3, does not state. The restart lead of the new phase
of test=reset_all, 104 ns, is guarded only on its early side.

The slot bench's planted faults are matched by exact record words, which
change with the slot bench's random stream. The 60 us record timeout of
test=reset_all and the slot bench's guard for a drain word never checked
were not seen to fail. The gate-level runs of the new phases belong to the
whole sign-off and were not run here.
