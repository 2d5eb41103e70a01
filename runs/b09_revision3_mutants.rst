.. ----------------------------------------------------------------------------
.. b09_revision3_mutants.rst
.. Mutant draw and coverage of revision 3
.. ----------------------------------------------------------------------------

==========================================
b09 Mutant Draw and Coverage of Revision 3
==========================================

1. Run
======

Revision 3 changes the top's RTL (commit b13ee80), so the sign-off's
default mutant draw at the top changed with it. The mutant and coverage
checks ran on the top and on the slot, on the working tree over that
commit with the folded testbench of run b08, five threads each.

The store's capture gate was split after that commit (commit fc15f17).
The bench, mutant and coverage checks of the top ran again on commit
4eccef7, with the folded bench committed: bench 19 of 19, coverage and
mutants passed with the same draw and the same survivors 5, 6, 18 and
97, and mutant 102 set aside by the same rule. The figures below hold for
both commits.

The sign-off does not take ``--release`` together with ``--only``
(``SIGNOFF ERROR: a release runs every check: drop --only``), and a whole
release run needs the layouts, which were not built for this run. The
bars of a partial run are those of a release: 85% of 30 mutants, 70% of
20 more in control logic, and 90% of lines and branches. At a release an
extra bench does not count and an open item fails. The top has no extra
bench and no pending list, so its figures below are its release figures.
The slot's extra bench, the slot bench, counts in a partial run, and the
sign-off prints the figures of the design's own testbench alone beside
them, which are the slot's release figures.

The commands are listed in the following table.

.. list-table:: Runs
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Result
   * - ``signoff run signoff/caerleon_roc.toml --only mutants,coverage
       --release -j 5 --out build/signoff/fold_mutants``
     - refused, as quoted above
   * - ``signoff run signoff/caerleon_roc.toml --only mutants,coverage
       -j 5 --out build/signoff/fold_mutants``
     - coverage and mutants pass, in 81 s and 421 s
   * - ``signoff run signoff/roc_slot.toml --only mutants,coverage -j 5
       --out build/signoff/fold_slot_mutants``
     - coverage and mutants pass, in 101 s and 548 s
   * - build/signoff/fold_mutants/mutants/bench0/obj/bench with
       ``+test=long`` and ``+signoff_mutant=150`` (none) or ``=6``
     - pass in 148 s, and fail at slot 3, record 92
   * - ``make long-test`` and ``make long-test-bad``
     - pass in 405 s, and the three planted faults caught in 1,172 s

The sign-off printed these lines for the top::

    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 421 s
            note: survivor 5 (all): rtl/top/roc_sample_cdc.sv:96: u_sample_cdc.out_valid is never reset
            note: survivor 6 (all): rtl/slot/slot_model.sv:86: bit 16 of the value after 'ring_next[p] = {{21{coef_data[63]}}, coef_data};' inverted in 'if (coef_index[1:0] == 2'd3) begin', in the logic of u_slot3.u_model.ring_next (Yosys's $mux, pin B, bit 16 of 85)
            note: survivor 18 (all): rtl/top/roc_cic.sv:88: u_cic.g_channel[0].comb5_prev[6] inverted (Yosys's $aldff, pin Q, bit 6 of 11)
            note: control: set aside by rule, without proof, and redrawn: 102. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 97 (control): rtl/top/roc_sample_cdc.sv:107: u_sample_cdc.take inverted as the condition of 'if (take) begin', in the logic of u_sample_cdc.out_q

and these for the slot::

    PASS  coverage     3 of 3 items passed, 101 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 548 s
            note: all: set aside by rule, without proof, and redrawn: 3, 14, 16, 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/slot/slot_code.sv:124: u_code.fold_step is never reset
            note: survivor 13 (all): rtl/slot/slot_map.sv:176: u_map.addend_q is never reset
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 103 (control): rtl/slot/slot_drain.sv:171: u_map.read_issue stuck at 1 in 'credit & map_read & ~a_free', in the logic of u_drain.read_b

2. Figures
==========

The figures are listed in the following table beside those of release
1.5's ECO configuration (runs b07 and s10) and of the slot in run s09.

.. list-table:: Mutants and coverage
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Revision 3
   * - Top, all mutants
     - 27 of 30 (90.0%)
     - 27 of 30 (90.0%)
   * - Top, control mutants
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%), one set aside
   * - Top, lines and branches
     - 99.24%, 99.19%
     - 99.247% (1,187 of 1,196), 99.195% (493 of 497)
   * - Slot with the slot bench, all and control
     - 93.3%, 95.0%
     - 28 of 30 (93.3%), 19 of 20 (95.0%)
   * - Slot at a release, all and control
     - 86.7%, 90.0%
     - 86.7%, 95.0%
   * - Slot, lines and branches
     - 100%, 100%
     - 100%, 100% (also by its own testbench alone)

Every figure is above its bar, and the top's coverage equals release
1.5's. The branches of the top that no run reaches are the default arms
of the APB slave's and the run sequencer's state cases, the run
sequencer's else arm at line 72, and the sticky counter's saturation at all
ones.

3. The Top's Draw
=================

The draw on revision 3 lands in the same places as the ECO configuration's
default draw, under nearby numbers, and leaves the same survivors, 5, 6,
18 and 97. The complement at capture is drawn once (11, bit 0 of ~adc_q
stuck at 0), which test=vectors catches. Mutant 95 of the control draw,
the interval position not cleared at a stop's close, is caught by the
test-mode restart of test=regs, as in run b07. The coefficient store is
drawn twice. Mutant 13 (fetch_issue stuck at 0) is caught by
test=vectors. Control mutant 102 holds bit 1 of mem_enable at 1, so that
SRAM 1 is enabled in every cycle, and the sign-off set it aside by its
rule for a RAM's idle pins and redrew it. SRAM 1's write and read pins
stay low in every cycle that is neither a fetch nor a write of SRAM 1,
so the extra enable reads and writes nothing. No mutant fell on the two
new clock gates or the split index.

4. Survivors
============

Each survivor of the top's draw is answered below. The arguments for 5,
18 and 97 are those of runs b04, b05 and b07, carried over because
roc_sample_cdc.sv, roc_cic.sv, roc_reset_sync.sv and roc_clk_rst.sv are
unchanged since release 1.4 and the Q sign does not enter them.

Top 5, out_valid of the sample crossing never reset (carried over).
  Equivalent unless test_mode changes during a core reset. The flop then
  loads take at every clk_core edge of a reset, and take is low while the
  settle count is held at zero. The core reset synchronizer releases
  rst_core_sync_n only at the second clk_core edge after rst_core_n
  rises, so every core reset outside test mode has at least one clk_core
  edge with the reset still active, at which the flop clears. The sample
  broadcast, its only reader, is held by the same reset until then. In
  test mode no reset acts on either design, and test_mode is static
  (Caerleon-ROC Ports and Registers, section 1).

Top 6, bit 16 of slot 3's direct Doppler word inverted (test seen to kill it).
  test=long, outside the twelve runs, fails on it at slot 3, record 92,
  and passes without it, with the binary of the sign-off's mutant check::

    BENCH FAIL: slot 3 run 0 record 92 (header 003e85c3): interval 92 word 1 is fe4bff6b, model fe4aff73

  The record is the one run b07 found on the ECO's sources. make
  long-test-bad still catches the planted form, which inverts all four
  cubic words, at slot 3, record 42 (``interval 42 word 5 is 027bfff2,
  model 0281fff4``), where make long-margin places it with the folded
  model.

Top 18, bit 6 of channel 0's comb5_prev inverted (carried over).
  Equivalent under every input. The inverted bit feeds the register's
  hold path, so it turns over at each clk_adc edge without a decimation.
  The decimation count starts at zero with the register and loads it at
  every tenth edge, so exactly nine hold edges come before each load, and
  the comb reads the loaded value at the decimation edge. The comb's
  output is taken by the crossing only at that edge.

Top 97, the load condition of the crossing's out_q inverted (carried over).
  Equivalent while two launches of the sample front are more than four
  clk_core cycles apart. out_q then loads held_q at every edge but the
  take edge, and holds at the take edge the word of the edge before.
  held_q changes only at a launch, whose toggle passes three clk_core
  flops before take, so held_q is the same at both edges. Launches are
  ten clk_adc edges apart, at least 67 clk_core cycles at the stated
  clocks (Caerleon-ROC Functional Specification, section 2.3), and ten
  test_clk edges apart in test mode. out_q is read only with out_valid.
  Only a clk_adc period under 2.86 ns, 17 times faster than stated, could
  tell it. The fast front of test=overrun's late-sample phase (1.8 ns)
  does, but that phase compares no sample data.

5. The Slot
===========

The slot's RTL and the slot bench are locked and unchanged. Its draw
gave the figures of run s09, 93.3% and 95.0% with the slot bench and
86.7% for all mutants at a release, and the survivors that run b05
answered. Its design testbench is the top's, on the
top's RTL, so the fold reaches the slot's figures through it. The control
figure at a release rose from 90.0% to 95.0%, because control mutant 92,
the position not cleared at a stop's close, is now caught by the
test-mode restart of test=regs as well as by the slot bench.

The survivors are slot 7 (fold_step never reset) and slot 103 (read_b
with read_issue stuck at 1), argued in run b04, and slot 13 (addend_q
never reset), argued in run b05. All three arguments rest on slot RTL and
the slot's reset synchronizer, which are locked, so they hold. Mutants 1
(bit 12 of the interval position stuck at 0) and 17 (out_data never
reset) are caught by the slot bench alone, as in run b04. Mutant 2 was
proved equivalent, and 3, 14, 16 and 27 were set aside by the sign-off's
rule and redrawn.

6. Second Draw
==============

The second draw (``signoff run signoff/caerleon_roc.toml --only mutants
--seed 2 -j 5 --out build/signoff/fold_mutants_seed2``) ran once on the
top as a review, since only the default draw binds at a release. It
caught 27 of 30 (90.0%, one proved equivalent and one set aside) and 18
of 20 (90.0%), the figures of run b07, section 8. Its survivors are those
that run b04 argued, listed in run b06: 16 (second stage of the sample
request synchronizer inverted, 15 in run b06), 20 (bit 13 of the upper half
of OVERRUNS stuck at 0), 25 (test-mode bypass of slot 0's reset
synchronizer stuck off), 96 (out_valid of the sample crossing never
reset, the default draw's 5) and 104 (the root gate of slot 1 kept open
after a stop). None of them lies in a file that revision 3 changed. The
same draw ran again on the release's sources (commit e3f8e15, ``--out
build/signoff/seed2_top``, six threads) with the same figures, the same
survivors and mutant 26 set aside.

7. Not Run
==========

- A release run (``--release``), which needs the layouts of revision 3.
  Its mutant and coverage figures for the top are those above, and the
  slot's are the figures of its own testbench.
- The gate-level runs, and the whole sign-off of either level.
- Survivor 6 is caught only by test=long, outside the twelve runs and
  outside the sign-off. Its margin is about 8,000 samples of the run's
  100,024.
