.. ----------------------------------------------------------------------------
.. b05_saturation_bench.rst
.. Testbench for the saturation flag of release 1.3
.. ----------------------------------------------------------------------------

==========================================
b05 Testbench for the Saturation Flag
==========================================

1. Cause
========

Release 1.3 gives header bit 31 a meaning: it is 1 when a sum of the
record clamped during its interval (Caerleon-ROC Functional
Specification, section 5.5). The frozen testbench held bit 31 to zero,
and none of its runs could tell a correct flag from a wrong one. The
testbench, the slot bench and both reference models were extended as
patches in eco/ (bench_saturation.patch, model_saturation.patch), which
make applies to copies of tb/ and model/ under build/eco. Every run now
compares bit 31 of every header with the model, bit-exact. The twelve
runs keep their names, and each new test is a phase of one of them.

2. Release 1.2's Testbench on the ECO RTL
=========================================

Release 1.2's testbench was run on the patched RTL, with the sign-off's
bench check. Eleven runs pass, because none of their intervals clamps. One
run fails, as the following lines show::

    fail run/test=stopmid: BENCH FAIL: slot 3 run 0 record 0 (header c0190003): reserved header bit set
    (and slot 0 run 1 record 3, header c0168000)

These records hold 400 and 360 samples of a fixed code phase, so their
sums do clamp, and the patched RTL sets bit 31 as the specification now
requires. Release 1.2's scoreboard still takes the bit as reserved.
Release 1.2's slot bench passes on the patched RTL with both seeds.

3. Tests Added
==============

The tests are listed in the following table. A clamp needs an interval of
at least 128 samples, so every clamping phase uses intervals of 257 to
374 samples, with steady samples and mixers that stand still or turn a
quarter cycle per sample. The 32-sample workload is unchanged, and its
bit 31 stays 0.

.. list-table:: Tests added
   :header-rows: 1
   :widths: 22 56 22

   * - Location
     - Test
     - Specification or finding
   * - test=allclose
     - All four slots clamp together, slots 0 and 2 at -32,768 and slots 1
       and 3 at +32,767. Slot 0 clamps a direct lag only, slot 1 a map word
       only. In the next interval slot 3 alone clamps, in quadrature only,
       while the others run clean, then a clean partial interval
     - 5.5, E1
   * - test=allclose
     - After a core reset, four intervals of 336 samples in every slot
       clamp a direct lag, run clean, clamp, and run clean, with no map
       clamp, so that a record of held entry 0 is built while entry 2
       holds the other direct flag. A check that each interval made its
       planned clamps keeps the phase from passing vacuously
     - 5.5, 6.2
   * - test=allclose
     - Sums of all four map bins, in-phase and quadrature, and of the direct
       lags end exactly on +32,767 and -32,768 (bit 31 must be 0), and one
       step beyond in one bin alone (bit 31 must be 1). A check that each
       planned word holds the limit keeps the phase from passing vacuously
     - 1, 5.5
   * - test=stopmid
     - Slots 0, 1 and 3 clamp only in the last map word of the last
       sample, and are stopped at pass counts 34 to 136 around the end of
       the interval. Slot 2 clamps only in its last counted sample and is
       stopped one, four and seven cycles after the clamping write. Every
       slot is restarted after its clamps, and STATUS and PASS_MAX are read
     - 5.5, 6.2, E1, E2
   * - test=backpressure
     - res_tready is held low, so three records of clamped intervals wait
       and a fourth clamped interval is discarded. The next record must
       carry overrun 1 and saturated 0
     - 5.5, 6.2
   * - Slot bench, seed 1
     - A stop in every cycle from the start of an interval's last pass to
       the second pass of the next interval (141 stops), with a clamp only
       in the last word
     - E2
   * - Slot bench, seed 2
     - A stop in every cycle of the clamping pass (71 stops), closing a
       partial interval, and a stop in every tenth cycle with the clamped
       interval discarded by an overrun (15 stops). Then a slot reset,
       outputs known, and a clean run
     - E2, 8.2
   * - check-discard-sweep-eco
     - The slot bench with +discard_step=1: a stop in every cycle around
       the discarded interval (141 stops, 84 s), outside the sign-off's
       time budget
     - E2

4. Planted Faults
=================

Each new check was seen to fail on a planted fault, kept as a [[fault]]
entry of both ECO configurations with its patch in tests/cases. They are
listed in the following table.

=========================================  ===============================
Patch                                      Fails
=========================================  ===============================
fault_saturation_never_clears.patch        test=allclose, test=stopmid,
(no flag cleared by a first sample)        test=backpressure, both slot
                                           bench seeds
fault_saturation_next_interval.patch       test=stopmid, test=allclose,
(a header takes the previous interval's    test=backpressure, both slot
flags)                                     bench seeds
fault_saturation_clamp_boundary.patch      test=allclose, at the +32,767
(bit 0 of macro 1's quadrature addend      and -32,769 landings
read as 1 in the clamp test)
fault_saturation_held_entry.patch          test=allclose, in the held-entry
(a record of held entry 0 takes entry      phase and the clamp-kind phase
2's direct flag)
=========================================  ===============================

5. Mutants and Coverage
=======================

The sign-off's default draw of mutants on the ECO configurations gives
the figures in the following table. The slot's draw changed with the
text of slot_map, slot_direct and slot_drain, and the top's with that of
every slot module.

===============  ==============  ==============  ===========  ===========
Level            Mutants caught  Control logic   Lines        Branches
===============  ==============  ==============  ===========  ===========
Bar              85%             70%             90%          90%
caerleon_roc     27 of 30        18 of 20        99.2%        99.2%
roc_slot         26 of 30        18 of 20        100%         100%
===============  ==============  ==============  ===========  ===========

The figures are those of release run s07. The slot's are those of the
design's own testbench, which bind at a release. With the slot bench it
catches 28 of 30 and 19 of 20. Before
the boundary phase of test=allclose, the slot's own testbench caught 25
of 30, below the bar, with survivor 22 (bit 0 of macro 1's quadrature
addend stuck at 1 in the clamp test) among them. The boundary phase
catches it.

Each survivor is answered in the following list.

- Slot 7 (fold_step never reset) and slot 103 (read_b with read_issue
  stuck at 1) are release 1.2's survivors 7 and 103, argued in run b04.
- Slot 13 (addend_q never reset). The mutant leaves the flop's reset pin
  inactive, so it loads its input during the reset. Its input is the
  mixed sample of the carrier stage, or its negation, which the slot reset
  holds at zero. The slot's synchronizer releases the reset only at the
  second clk_core edge after the raw reset rises, so the flop loads zero
  at least once before the release, which is its reset value. In test mode
  no flop is reset. The mutant changes no output.
- Top 5, 6, 95 and 97 are release 1.2's survivors of the same numbers
  (run b04). Top 6 is caught by make long-test.
- Top 12 (slot 1's read of held entry 0 takes entry 2's flag) needs a
  record of entry 0 built while entry 2 holds another direct flag, which
  no run made. The phase of section 3 that alternates direct clamps over
  the held entries catches it, and run s07 counts it caught.
- Top 17 (bit 6 of channel 0's comb5_prev inverted). In the mutated
  netlist the register's hold path feeds back the inverted bit, so the
  bit turns over at every clk_adc edge without a decimation, and the comb
  reads it inverted once more. The decimation counter starts with the
  register at reset and loads it at every tenth edge, so exactly nine hold
  edges come before each load, and the comb reads the value that was
  loaded. The comb's output is taken only at a decimation edge. The mutant
  changes no output. Written into the RTL as a plain inversion of the
  bit, or of its reset value, the change fails all twelve runs at the
  first record.

6. Run Time and Weak Points
===========================

The sign-off's bench check of release run s07 gives 25.58 s for the
twelve runs at the top (28.23 s for release 1.2's testbench in run s06,
on a busier machine). Run one at a time in the sign-off's bench build,
the twelve runs take 26.3 s, against 18.7 s for release 1.2's testbench
measured the same way. test=allclose grows from 0.8 to 3.7 s,
test=backpressure from 1.3 to 3.1 s and test=stopmid from 1.4 to 2.6 s.

- The stop timing of test=stopmid rests on the testbench's existing
  constants for the front-stage and pass delays, which the specification
  gives only as a fixed number of cycles.
- The sweeps over every cycle are in the slot bench and in
  check-discard-sweep-eco. The design's own testbench covers nine stop
  positions around an interval's end and three partial ones, because
  each stop needs a fresh clamping interval of at least 335 samples.
- The slot bench's discarded sweep assumes 16 words of read-ahead in the
  drain. A scenario check fails the run if that does not hold.
- Every exact landing ends on an even addend, so a fault that shows only
  with an odd last addend is not covered.
- The held-entry phase alternates clamped and clean intervals, so it
  cannot show entry 2 read in place of entry 0's other neighbour, entry
  1, and its case of a clamped entry 0 after a clean entry 2 rests on
  entry 2's reset value. The planted wrong entry read is also caught by
  the clamp-kind phase, so its entry alone does not prove the new phase;
  with the fault in slot 1 only, as the mutant has it, only the new phase
  fails.
- In Verilator's two-state simulation the check that every slot output is
  known after a restart is weak. The records after the restart, which are
  compared bit-exact, cover it.
