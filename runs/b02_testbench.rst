.. ----------------------------------------------------------------------------
.. b02_testbench.rst
.. Mutant bars and coverage of the testbench
.. ----------------------------------------------------------------------------

==========================
b02 Mutants and Coverage
==========================

1. Cause
========

The first mutant run of the top caught 21 of 30 mutants (b01), under the
bar of 26. Each survivor was read, and a test was added where the ports can
show the change.

2. Tests added
==============

The overrun run now overruns all four slots and clears each sticky counter
alone, with every other register of the block written around it. The cubic
run uses a 1,030-sample epoch and reads SAMPLE_IDX and EPOCH_NUM past index
512 and across the boundary. The register run clears PASS_MAX with the
front paused, and ends with a test-mode step in which the roots take
test_clk. The workload and backpressure runs bound the drain time of each
record from the free cycles that a pass leaves (at most 20.4 sample periods;
the design reaches 18.2). A late-sample run feeds slot 0 faster than the
sample rate, which the specification's late-sample rule (section 6.1)
defines, and checks DROPPED exactly past the low half of the counter.

3. Results
==========

The figures before and after are listed below. The after column is the
whole sign-off run s01.

.. list-table:: Mutants and coverage
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - b01
     - s01
   * - Top mutants caught, all
     - 21 of 30
     - 26 of 30
   * - Top mutants caught, control
     - passed
     - 18 of 20
   * - Slot mutants caught, all and control
     - not run
     - 29 of 30, 18 of 20
   * - Top line and branch coverage
     - not run
     - 99.1%, 99.1%
   * - Slot line and branch coverage
     - not run
     - 100%, 100%

4. Survivors without a test
===========================

These survivors change nothing that the ports can show: the crossing's
valid flop without reset (it clears on the first of at least 35 clock edges
in reset), the reset value of a CIC comb bit (the mutated flop flips on
every non-decimating edge, and the flips cancel), the test enable of a slot
clock gate (the gate stays open while the slot is held in reset), a core
reset synchronizer stage (release one edge early), a close condition in the
slot sequencer (only a second stop before the slot reset could show it),
and the load condition of the crossing's held sample (the sample is stable
for three cycles before it is taken). They stay listed here as survivors.
