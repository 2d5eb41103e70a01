.. ----------------------------------------------------------------------------
.. s02_signoff.rst
.. Closure sign-off of both levels after the slot reset change
.. ----------------------------------------------------------------------------

=====================================
s02 Closure Sign-off of Both Levels
=====================================

1. Runs
=======

Both levels were rebuilt from the RTL in which every slot flop takes the
slot reset, with the reset tree, tie cells and loop rerouting of run r06.
The sign-off command then ran whole on the routed slot and on the routed
top, eight cores each, and make checks, check-views and cell-classes ran
on the same layouts. The layouts were built from commit eaefee6, and the
flow, constraints, RTL and sign-off configuration are unchanged from
there to commit 2aef2e3, at which the passing runs were made. The verdict
lines are listed below.

::

  SIGNOFF PASS roc_slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS caerleon_roc: 31 passed; not applicable: frozen, rebuilt, faults

The figures of runs/signoff.csv were written by a run with --record on
the same layouts, and the passing runs compare their figures with them.

2. What led there
=================

The first whole runs on these layouts failed on the items below. Each was
fixed at its cause, and the fix is in the testbench or the flow, never in
the limits.

.. list-table:: Items of the first whole runs
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Item and figure
     - Fix
   * - caerleon_roc
     - electrical: u_coef1.u_macro/A_BM[43] slew 0.695 ns against
       0.595 ns, and a drain buffer output at 303.8 fF against 300 fF
     - A tie cell for each tied SRAM pin, a 25% capacitance margin at
       global route (r06)
   * - caerleon_roc
     - slack, flow figure: register read path at -0.059 ns on the slow
       corner's parasitics, +0.402 ns on the routed repair's own
     - The routed repair aims 0.3 ns high (r06)
   * - roc_slot
     - gatesim: test=regs on both slot netlists, STATUS of an off slot in
       test mode read READY low
     - Section 6 of Caerleon-ROC Ports and Registers corrected to the
       designed STATUS, and the step with it (b03)
   * - roc_slot
     - gatesim: test=regs on the final netlist, res_tvalid rose after a
       scan shift in the test-mode step
     - The step stays in capture, since a shift loads every flop of a
       stitched netlist (b03)
   * - caerleon_roc
     - gatesim: test=regs from the seed3 start, res_tvalid rose in test
       mode, from slot 3's drain, which no reset edge had cleared in the
       simulation
     - The step starts and stops slot 3 and waits for every slot to read
       OFF and the stream to stay idle (b03)

3. Figures
==========

The main figures of the two passing runs are listed below.

.. list-table:: Sign-off figures, s01 and s02
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - roc_slot s01
     - roc_slot s02
     - top s01
     - top s02
   * - Setup slack, worst mode and corner (ns)
     - +1.012
     - +0.986
     - +0.314
     - +0.408
   * - Hold slack, worst (ns)
     - +0.100
     - +0.091
     - +0.115
     - +0.140
   * - Mean clock latency at port registers (ns)
     - 0.991
     - 1.010
     - 2.214
     - 2.132
   * - Clock skew at its own registers (ns)
     - 0.089
     - 0.132
     - 0.293
     - 0.205
   * - Static IR drop (% of supply)
     - 0.039
     - 0.034
     - 0.071
     - 0.071
   * - Power, workload (mW)
     - 28.65
     - 29.26
     - 136.94
     - 139.07
   * - Placed cells
     - 21,595
     - 20,783
     - 19,417
     - 19,148
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control (%)
     - 96.7, 90.0
     - 96.7, 95.0
     - 86.7, 90.0
     - 90.0, 90.0
   * - Line and branch coverage (%)
     - 100, 100
     - 100, 100
     - 99.1, 99.1
     - 99.2, 99.2

The top's power counts each slot with the power of the slot's own run, so
the slots' share is an estimate. The slot's mutant figures include its
extra bench, which counts in CI but not at a release (run b03).

4. Own checks
=============

make checks, check-views and cell-classes passed on the same layouts.
The main lines are listed below.

::

  PASS  reset  slot  3725 of 3725 flops reached from u_reset_sync
  PASS  reset  slot  slow   release skew  0.210 ns, limit 0.6
  PASS  reset  slot  fast   release skew  0.096 ns, limit 0.6
  PASS  flat   clk_core     slow        setup worst slack   0.277 ns
  PASS  flat   clk_core     fast        hold  worst slack   0.071 ns
  PASS  flat   clk_core  slow        skew       0.283 ns, limit 0.6
  PASS  scan  caerleon_roc: 30 of 30 chains shift
  PASS  xreset  summary: no unknown control output
  PASS  views  slow corner: 1896 arcs on 477 ports compared, tolerance 0.050 ns
  PASS  pins   caerleon_roc: 489 LEF pins of 538 shapes, 489 GDS labels, 0 faults

The current-density check's worst segment is 28.9% of its limit (top
Metal1), an upper bound, because each wire is held at its layer's minimum
width and each via at one cut. The TopMetal2 check judges nothing on this
layout, because every TopMetal2 strap is 4 um wide, under the 5 um at
which the rule applies. The top keeps three wiring loops that rerouting
did not remove (run r06); the sign-off does not count them.
