.. ----------------------------------------------------------------------------
.. b10_bench_any_period.rst
.. Testbench corrected to hold at any clk_core period
.. ----------------------------------------------------------------------------

==================================================
b10 Testbench at Any clk_core Period
==================================================

1. Cause
========

A 160 MHz speed grade runs revision 3's RTL with clk_core at 6.25 ns
(Caerleon-ROC Implementation Plan, section 18). Release 1.6's testbench
(commit e3f8e15), run with the clk_core period of both design
descriptions and both level limits at 6.25 ns, passed 18 of 19 bench
items on each level. test=backpressure,seed=3 failed the record-drain
limit::

    BENCH FAIL: 140600.0 ns: slot 0 record 0: drained 11.2 sample periods
    after its interval closed, limit 10.5

test=workload passed with drains of 10.4 to 10.5 against the same 10.5,
and took 99,522 core cycles against its limit of 100,000. The ninth
review (Caerleon-ROC Design Review, findings G1 to G6 of that review)
named the causes: reset sweeps that stop at offset 67, a drain limit
that took a map-side figure only, a workload that no check held to its
core-cycle limit, and stimulus points counted in cycles of a 140 MHz
sample period. The RTL stays as locked (rtl/ equals the lock and
e3f8e15). This is not a release.

2. Changes
==========

The testbench differs from e3f8e15 in tb/caerleon_roc_tb.sv (42 hunks),
tb/roc_slot_tb.sv (4 hunks) and the new tb/roc_drain_pkg.sv. The hunks
are listed in the following table by the lines of e3f8e15 that they
change (tb is tb/caerleon_roc_tb.sv and slot tb tb/roc_slot_tb.sv), with
the finding that each answers.

.. list-table:: Testbench hunks against e3f8e15
   :header-rows: 1
   :widths: 34 10 56

   * - Lines of e3f8e15 (file, place)
     - Finding
     - Change
   * - tb 10, 1250, 1297, 1315, 1458 (import, model clock,
       drain_check, test_sustained)
     - G2, G6
     - Drain model imported, run on every cycle while on, each full
       record handed to it, the old map-side limit removed
   * - tb 265 (state)
     - G1, G2, G4
     - The model, the last stop count and the offsets that each sweep
       reached
   * - tb 2653, 2681 (clamped overrun)
     - G2
     - The model also judges the held-stream phase after its core reset
   * - tb 2704 (new check_chained_drain), 4340 (backpressure run)
     - G2
     - One slot drains three held records back to back with a slowed
       front, judged by the model
   * - tb 30 (constants)
     - G3, G4
     - Workload tail, core-cycle limit, stop count and sweep room;
       refill word comment
   * - tb 1505, 1540 (test_sustained)
     - G3
     - Tail to sample 953 in the workload, fail at 100,000 core cycles,
       records per slot printed
   * - tb 214, 332, 492, 533 (clocks, front)
     - G1
     - The bench's own copy of the sample crossing's toggle and the
       core's reset release, for the sweeps' parity
   * - tb 3556, 3613, 3632, 3661, 3683, 3706, 3715 (test_resets),
       4354 (watchdog)
     - G1
     - Both sweeps over every offset at both toggle levels, offsets
       reached recorded and checked, the resets watchdog raised to 1.5
       ms
   * - tb 1931, 1963, 1991 (test_overrun)
     - G4
     - Each hold printed, and the run fails if slot 0 discarded the
       interval closed in a hold
   * - tb 2186, 2198, 2262, 2319, 2331 (direct-lag stops)
     - G4
     - Direct-lag stop counts up to floor(SAMPLE_NS / period) - 2
   * - tb 2499, 2514, 2554, 2620 (edge stops)
     - G4
     - Edge-stop targets named by the pass of sample n, n + 1 or n + 2
   * - tb 4026, 4046 (start_runs)
     - G4
     - Start lead of 13 clk_core edges after the SLOT_RUN request, not
       104 ns
   * - tb 4091, 4121, 4130 (reset_running_slots)
     - G4
     - The second running-slot reset counted from the pass of sample 65
   * - slot tb 23, 783, 848, 906
     - G4
     - Slot reset counted as 42 cycles, so the slot bench gives the
       same records at either period
   * - roc_drain_pkg.sv (new)
     - G2
     - The cycle model of the drain and the arbiter

The drain model steps once a clk_core cycle on the run's own samples,
stops and res_tready. It takes the pass start (edge S + 62), the ports'
busy counts, the closes, the header and record gaps, the FIFO credit and
push delay from Caerleon-ROC Functional Specification, sections 2.3 and
6.1 to 6.3, and the ready limit, grants, bursts and output stage from
Caerleon-ROC Ports and Registers, sections 5.2 and 5.3. Those sections
were made exact first (G6): the drain issues one map read in each cycle
that the pass leaves free, P - 61 in a sample period of P cycles, where
the sizes had counted two. A record fails when its last word leaves later
than the model's cycle plus one, the cycle that a late first synchronizer
flop can add. The model also counts the records whose header came right
behind the previous record with a map read after their lags.

In the chained-drain phase the front runs at 106 core cycles a sample
(clk_adc at 13.2 MHz at 7.142 ns and 15.1 MHz at 6.25 ns), so that each
sample period leaves 45 cycles for map reads. At 140 MHz a sample period
leaves 7 or 8 such cycles, and a record that follows another reads its
first map word seven cycles after the last one, so a one-cycle gap longer
than specified almost never costs a read there. The phase fails unless at
least two records in a row start right behind the one before.

test=overrun keeps its refill word of 111. A scratch probe of the RTL,
which is not committed, showed slot 0 reaching the held-entry case at
words 111 to 113 at 7.142 ns and 110 to 114 at 6.25 ns; slot 3 reaches it
at 7.142 ns only. The ports show only that the interval closed in each
hold was kept, which the run now checks. That the next record's direct
lags were still unread at the close rests on the probe and on the planted
fault mutant_top17_hold, which fails test=overrun at both periods.

3. Runs at Both Periods
=======================

Each period's bench group ran as the sign-off runs it: at 7.142 ns with
``signoff run signoff/caerleon_roc.toml --only design,bench``, and at
6.25 ns with make bench-period, which writes the design descriptions,
limits and configurations with clk_core at 6.25 ns under build/period/.
The runs used commit 25256df. The results are listed in the following
table, 7.142 ns first, with the worst full-record drain of a sustained
run against its model limit in sample periods, the offsets that each
reset sweep reached (each at both toggle levels) and the workload's core
cycles.

=====================  =============  ====================  =================  ==================
Run                    Result         Worst drain / limit   Sweep offsets      Core cycles
=====================  =============  ====================  =================  ==================
workload               pass, pass     17.3 / 17.4,          -                  84,230, 96,005
                                      10.5 / 10.5
backpressure,seed=3    pass, pass     18.0 / 18.0,          -                  87,756, 99,906
                                      12.5 / 12.5
allclose               pass, pass     -                     -                  -
xstart                 pass, pass     -                     -                  -
cubic                  pass, pass     -                     -                  -
resets                 pass, pass     -                     69 and 69,         -
                                                            79 and 79
reset_all,seed=7       pass, pass     -                     -                  -
frontoff               pass, pass     -                     -                  -
overrun                pass, pass     -                     -                  -
stopmid                pass, pass     -                     -                  -
regs,seed=5            pass, pass     -                     -                  -
vectors                pass, pass     -                     -                  -
=====================  =============  ====================  =================  ==================

Before the change, at e3f8e15, the workload took 87,512 and 99,522 core
cycles with drains of 17.3 and 10.5 against the old limits of 20.4 and
10.5, test=backpressure,seed=3 failed at 6.25 ns (12.2 to 12.5 against
10.5), and the sweeps reached offsets 0 to 67 (rst_adc_n, one toggle
level and 0 to 15 at the other) and 29 offsets up to 67 (rst_core_n).
The workload checked 30, 30, 31 and 31 records in slots 0 to 3 before
and 28, 28, 30 and 30 after, at both periods.

The model agreed with the design to the cycle in every phase at both
periods, as the following lines show for 6.25 ns (those at 7.142 ns are
the same but for the figures)::

    drain model: 111 full records compared, measured minus model 0 to 0
    core cycles, tolerance 1
    clamped overrun: drain model: 12 full records compared, measured minus
    model 0 to 0 core cycles, tolerance 1
    chained drain: drain model: 2 records started right behind the one
    before with a map read after their lags, at most 2 in a row

Under back-pressure at 6.25 ns the drains reach 12.2 to 12.5 sample
periods against a map-side figure of 7.5, because the four slots' reads
(4 x 17.13 words a sample period) come near the stream's 78.1 cycles less
its burst gaps and the cycles that res_tready is low. No record limit of
the sustained runs lies above 20.4 sample periods at 7.142 ns (the
largest is 18.0), so 20.4 was a bound there for these runs, though not a
bound of the design as specified: the held-stream phase and any stall of
res_tready lengthen a drain without limit, and the model follows them.

The slot bench passed at both periods (make check-slot-bench and make
slot-bench-period, seeds 1 and 2), and every run of the top-level bench
took 29 to 34 s of simulation together at either period.

4. Planted Faults
=================

Nine faults were added to the configuration of caerleon_roc. They are
listed in the following table with the run that catches each and its
failing figure at both periods. A drain figure is the record's drain
against its model limit in sample periods, and the core cycles by which
it came after the model.

================================  ============  ===========================  ===========================
Fault                             Run           7.142 ns                     6.25 ns
================================  ============  ===========================  ===========================
Port B never used by the drain    workload      23.2 against 15.3, 539       10.1 against 9.8, 28
A read in every other free cycle  workload      30.1 against 15.3, 1,008     14.3 against 9.8, 355
FIFO credit of 12 words           backpressure  17.4 against 16.4, 70        11.9 against 11.8, 11
drn_ready after one word          workload      17.1 against 15.3, 124       10.8 against 9.8, 80
Bursts of eight words             backpressure  16.5 against 16.4, 11        11.8 against 11.3, 42
Two cycles after every burst      workload      15.5 against 15.3, 12        10.6 against 9.8, 68
One more cycle between records    backpressure  3.0 against 3.0, 3           9.1 against 8.7, 28
                                                (chained drain)              (held stream)
Decimation count kept through a   resets        rst_adc_n at offset 62       rst_adc_n at offset 71
front reset
Workload tail to sample 1,200     workload      100,906 core cycles          115,071 core cycles
================================  ============  ===========================  ===========================

The faults check ran on commit 25256df at both periods, the 6.25 ns one
with make faults-period. At the top it caught 35 of 35 faults at
7.142 ns (1,651 s) and 35 of 35 at 6.25 ns (1,678 s), with the other
machine load of this session. At the slot it caught 12 of 12 at both
periods (702 and 769 s). Before the change, at 6.25 ns, the slot's
coefficient-load fault printed other words than its entry names, because
the slot bench's reset was timed in nanoseconds (11 of 12). Every fault
that release 1.6 caught at 7.142 ns is still caught.

5. Notes
========

- The sweeps' toggle level comes from the bench's own copy of the
  crossing, built from the specification, which the ports cannot confirm.
- The chained-drain phase runs clk_adc below 20.48 MHz. Its samples still
  come no sooner than the specification allows, and the sign-off's clock
  check reads the period of the design description.
- Edge stops land within about three core cycles of their targets,
  because APB writes start only on a pclk edge, as at 7.142 ns before.
- Slot 3 no longer reaches the overrun's held-entry case at 6.25 ns, and
  slot 0 does at both periods.
- The guards on the bench's array room (below about 3.9 ns) and on a
  SLOT_RUN request on a clk_core edge were not seen to fail.
- Gate-level runs, mutants and coverage with this bench are in run s12.
