.. ----------------------------------------------------------------------------
.. p02_gated_power.rst
.. Workload power after register clock gating
.. ----------------------------------------------------------------------------

==============================================
p02 Workload Power after Register Clock Gating
==============================================

1. Run
======

The power breakdown of run p01 was repeated on the layouts of the closure
run s04 (commit f844e90), in which both levels carry the register clock
gates of plan section 12: 53 gates in each slot and 64 at the top, besides
the four slot root gates. The power tables are the sign-off's own, at the
typical corner with the activity of test=workload, as in p01. The commands
were the following, on four threads.

::

  make power-groups gating-estimate THREADS=4

The enable duty of every clock gate was measured in the same run by the
probe of p01, which counts, for each roc_clock_gate instance, the core
cycles after reset in which its enable is high. No test enable was high in
any cycle of the workload.

2. Power by group
=================

The workload power of each level by group is given in the following
table, against the figures of run p01. The top's own groups leave out its
four slots, which count with the slot's own run.

=========================  ===========  ===========  ===========  ===========
Group (mW)                 Slot, 1.0    Slot, 1.1    Top, 1.0     Top, 1.1
=========================  ===========  ===========  ===========  ===========
Clock tree and gates       6.221        2.336        6.361        2.909
Registers                  16.152       5.303        15.396       4.059
Combinational logic        0.959        0.822        0.269        0.245
SRAMs                      5.920        5.920        0.009        0.009
Leakage                    0.005        0.005        0.005        0.005
Four slots                 -            -            117.028      57.547
Total                      29.257       14.387       139.068      64.774
=========================  ===========  ===========  ===========  ===========

The slot's registers fall from 4.33 to 1.42 uW a flop on average. The
polynomial ring is now the largest register group (2.33 mW), loaded in
21.3% of the cycles, followed by the map stage (1.63 mW), which stays on
the slot clock. The SRAMs are unchanged and are now 41% of a slot's power.
At the top the drain arbiter's registers fall from 6.33 to 0.92 mW.

The synthesized netlists confirm what the cell counts of release 1.0
suggested: most registers had a recirculating hold multiplexer and no
clock gate below the slot root gates. Synthesis names a register that it
builds with an enable multiplexer $_DFFE_, and the counts are listed in
the following table.

==============================  ===========  ===========  ===========  ===========
Synthesized netlist             Slot, 1.0    Slot, 1.1    Top, 1.0     Top, 1.1
==============================  ===========  ===========  ===========  ===========
Flops                           3,727        3,727        3,555        3,555
Flops with an enable mux        3,178        122          2,579        751
sg13g2_a22oi_1                  3,415        1,838        3,025        1,294
Clock gates                     0            53           4            68
==============================  ===========  ===========  ===========  ===========

The enable flops that remain hold real choices between loaded values, or
belong to groups under 16 flops and to the crossings, which plan section
12.1 leaves ungated.

3. Gate enables
===============

The measured duty of the gate enables is summarised in the following
table, per gate and averaged over the four slots where a slot's gate is
meant.

=====================================  =======  ==============
Gates                                  Count    Enable duty
=====================================  =======  ==============
Slot root gates                        4        0.789 to 0.797
Polynomial ring elements               16       0.213
Code powers                            1        0.146
Carrier increment, phase, product,     4        0.067 to 0.080
mixer outputs
Slot drain output                      1        0.058
Direct accumulators                    1        0.053
Drain input words (top)                4        0.046 to 0.047
Slot sample input, code sums, lines,   7        0.013 to 0.015
taps, carrier front, specular, take
Top sample broadcast, response         2        0.012
Coefficient capture and output (top),  4        0.004 to 0.007
COEF_LO, COEF_HI
Slot coefficient input, drain FIFO     17       0.004
Drain buffer entries (top)             32       0.006
Configuration words, counters, start   22       0.0005
epochs, scratch (top)
Held direct lags, record information   6        0.0001 to 0.0002
=====================================  =======  ==============

The slot's drain output and the top's drain input words open once for
every record word, 0.058 and 0.047 of the cycles, while each of the
sixteen FIFO entries and eight buffer entries of a slot opens for one
word in sixteen or eight. The plan's table had given the output and the
input words the duty of one entry, and now carries the measured figures.

4. Target
=========

The target of run p01 was at least 20% less workload power at both
levels. It is met with room, as the following table shows.

==============  ===========  ==================  ===========  ===========
Level           Release 1.0  Target, 1.1         Release 1.1  Change
==============  ===========  ==================  ===========  ===========
roc_slot        29.26 mW     23.41 mW at most    14.39 mW     -50.8%
caerleon_roc    139.07 mW    111.26 mW at most   64.77 mW     -53.4%
==============  ===========  ==================  ===========  ===========

The estimate of p01 for gating every group was 15.0 mW a slot and
66.5 mW for the top. The layouts come in slightly under it, because the
gates also removed most hold multiplexers and the tree below them, which
the estimate kept.

5. Not measured
===============

As in p01, only the typical corner and the workload of test=workload were
measured, without glitch power. The power of the clock gates' latches is
counted in the clock tree group and was not split out.
