.. ----------------------------------------------------------------------------
.. r02_direct_lags.rst
.. Trial synthesis and placement for DIRECT_LAGS
.. ----------------------------------------------------------------------------

=================================
r02 Direct Lag Count of the Slot
=================================

1. Cause
========

The slot is planned at about 16,000 placed cells with eight direct lags,
and the plan accepts 4 to 12 lags after trial synthesis. The first
synthesis of the complete slot RTL (commit 8a7b8be) gave more cells than
planned, so the lag count was chosen from trial runs.

2. Runs
=======

The slot was synthesized at three lag counts, and placed at four and
eight, each from the same commit with only the parameter default changed.
Placed cells count every instance in the placed DEF, buffers and the two
macros included.

.. list-table:: Slot size against DIRECT_LAGS
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - DIRECT_LAGS
     - Synthesized cells
     - Without buffers
     - Flops
     - Placed cells
   * - 4
     - 17,259
     - 15,829
     - 3,705
     - 20,558
   * - 8
     - 19,421
     - 17,789
     - 4,228
     - 22,923
   * - 12
     - 21,470
     - 19,550
     - 4,751
     - not run

Each lag costs about 526 synthesized and 590 placed cells, mostly its
accumulator, the three held copies and their read multiplexer.

3. Decision
===========

DIRECT_LAGS is 4, which comes nearest the planned 16,000 placed cells. The
slot is still about 28% above the plan. The excess is in the front stage
(85-bit polynomial accumulators, four carrier NCOs and the C/A engines)
and in the scan flops that replace every register. No function was cut to
reach a size. The block total is 4 x 20,518 + 17,465 = 99,537 placed cells
(run r04), against about 77,000 in the plan.

The basic vectors were generated again for four lags, and the twelve
testbench runs pass with them.
