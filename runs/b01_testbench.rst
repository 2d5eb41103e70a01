.. ----------------------------------------------------------------------------
.. b01_testbench.rst
.. First testbench and mutant results
.. ----------------------------------------------------------------------------

==================================
b01 First Testbench and Mutant Run
==================================

1. Testbench
============

The twelve runs of the top-level testbench pass on the RTL in the
sign-off's simulator build (19 of 19 items, 32 s for all runs including
the build). The workload run prints the figures below, which the
specification's goals read.

::

  PASS  bench        19 of 19 items passed, 32 s
  figures: bench_map_cycles_per_sample=64 bench_dropped_samples=0 bench_restart_cycles=22

The vector run compared 2,192 words of the Python model's basic scenario
with the records of the design, with no difference.

2. Random start
===============

From an all-ones or random start, eleven of the twelve runs failed: words
of 0xFFFFFFFF left slots 1 and 2 before any run bit was set. A slot is off
after core reset with its clock gated, and its raw reset never changed
level in the simulation, so its output flops kept their start value and
the arbiter took one word per cycle. In the device the asynchronous reset
holds those flops. The top now takes no drain word and no status from a
slot while that slot's raw reset is asserted, which is the specification's
rule that no port accepts a transfer while the logic behind it is in
reset. The workload, register, overrun and stop runs then passed from
zero, all-ones and random starts (commit b57c671).

3. Mutants
==========

The first mutant run of the top level (before the fix above, eight direct
lags) caught 21 of 30 mutants over all modules, below the bar of 26, and
passed the control-logic bar.

::

  FAIL  mutants      1 of 2 items passed, 381 s
        fail all: 70 % (at least 85), 21 of 30 caught

The survivors are a lost reset on the sample crossing's valid flop, a
constant bit in the OVERRUNS clear decode, bit 9 of the sample index,
saturation of the sticky counters, the reset value of a CIC comb flop, bit
11 of a drop count, the slot clock gate's test enable, a core reset
synchronizer stage, the port-B drain read, a close condition in the slot
sequencer, and the load condition of the crossing's held sample. Each
needs a better test. The bench is being extended and the figures are open.
