.. ----------------------------------------------------------------------------
.. c01_check_failures.rst
.. Own checks run on bad and good inputs
.. ----------------------------------------------------------------------------

=================================
c01 Own Checks on Bad Inputs
=================================

1. Runs
=======

Every own check was run on copies of the signed-off s01 layouts (commit
59396bd), in a work tree whose build folder held those copies, so that the
top also read the s01 slot's abstract and timing views. The runs used four
threads. Each target ending in -bad derives a broken input from a good
layout or from a committed test case, runs the check on it and succeeds
only when the check fails with the FAIL line of the planted fault. All of
them are collected in the target checks-bad.

The slot's equivalence proofs used the RTL of commit 59396bd, from which
the s01 netlist was built. Against the current RTL, whose slot flops all
take a reset, the s01 netlist is found to differ at
u_map0.u_macro.A_ADDR[7], so eq-slot-bad was run apart from checks-bad.
The four-state reset check simulates the current RTL.

The two view checks run on the hand-off views of run s02. Their -bad
targets raise the Liberty setup of apb_sel by 0.1 ns and move the LEF pin
of apb_sel by 2 um, and each succeeds only on the FAIL line of its fault::

  FAIL  views  apb_sel          setup_rising pclk     rise: view 1.276 ns, flat 1.176 ns, difference 0.100 ns
  FAIL  pins   caerleon_roc: pin apb_sel: Metal2 (1510.060 1548.800 1510.260 1549.800) has 0.0800 um2 without a GDS shape

On the placed slot of run s02, built from the changed RTL, eq-slot
proves the netlist equal and eq-slot-bad then finds the planted
difference::

  PASS  equivalence  proof holds, exit 0; wanted holds, exit 0
  PASS  equivalence  proof differs at drn_data[10], exit 1; wanted differs at drn_data[10], exit 1

2. Bad inputs
=============

Each bad input and the line that its check printed are given in the
following table. Every target below succeeded.

.. list-table:: Checks on bad inputs
   :header-rows: 1
   :widths: 20 34 46

   * - Target
     - Bad input
     - Line printed
   * - check-floorplan-bad
     - Placed slot with u_map0.u_macro mirrored (turn_map_macro.tcl)
     - ``FAIL  orientation            u_map0.u_macro MX, pins face north, want south``
   * - check-scan-bad
     - Final slot netlist with flop 300 of chain 2 bypassed
     - ``FAIL  scan  chain  2: expected 621 shifts, pattern out after 620 (0 unknown bits after 621)``
   * - check-xreset-bad
     - slot_ctrl.sv without the reset of active
     - ``FAIL  xreset  after reset: u_slot0 outputs unknown at 270.0 ns``
   * - check-tm2-bad
     - tm2_spacing_bad.def, a 10 um strap 4 um from a 6 um strap over 100 um
     - ``FAIL  tm2  TM2.bR: 2 spacings under 5 um beside lines wider than 5 um (tm2_spacing_bad.def)``
   * - check-clock-tree-bad
     - Final slot with a delay cell on the leaf net clknet_leaf_397_clk (clock_leaf_cell.tcl)
     - ``FAIL  clock  clk_core  slow        skew              0.805 ns, limit 0.6``
   * - check-clock-edge-bad
     - The same leaf with an inverter instead
     - ``FAIL  clock  clk_core slow: 8 clock pins without a rising clk_core edge, cfg_bin_step_q[0]$_DFF_P_/CLK, cfg_bin_step_q[7]$_DFF_P_/CLK, coef_data_q[38]$_DFF_P_/CLK``
   * - check-reset-tree-bad
     - Final slot with the reset pin of coef_valid_q tied high (tie_reset_pin.tcl)
     - ``FAIL  reset  slot  187 of 3725 flops reached from u_reset_sync``
   * - check-flat-timing-bad
     - Slot parasitics with a capacitance unit of 11.2 pF for 1.12 pF (scale_spef_cap.py)
     - ``FAIL  flat   clk_core     slow        setup worst slack -24.812 ns``
   * - check-em-bad
     - em_current_bad.csv, a Metal1 and a Via4 segment over their limits
     - ``FAIL  em  tests/cases/em_current_bad.csv:2: Metal1 carries 0.4000 mA, limit 0.1600 mA``
   * - eq-slot-bad
     - Placed slot netlist with an inverter after the drn_data[10] register (invert_port.py)
     - ``PASS  equivalence  proof differs at drn_data[10], exit 1; wanted differs at drn_data[10], exit 1``

The TopMetal2 target also requires the line of the 100 um pair, and the
reset target requires the tied flop among the flops not reached. The
equivalence target first proves the unchanged netlist, so that the only
difference left is the planted one. A proof stopped by its wall budget
(budget of 1 s) failed eq-slot as follows.

::

  FAIL  equivalence  proof undecided, exit 2; wanted holds, exit 0

3. Good inputs
==============

The results of the same checks on the s01 layouts are given in the
following table.

.. list-table:: Checks on the s01 layouts
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - check-floorplan
     - PASS
     - Slot start and placed, top start; 3727 and 3555 scan flops on the chains
   * - check-scan
     - PASS
     - 6 of 6 slot chains, 30 of 30 top chains shift
   * - check-xreset
     - PASS
     - No unknown control output in reset, after reset or after restart
   * - check-tm2
     - PASS
     - 51 TopMetal2 shapes, none wider than 5 um
   * - check-clock-tree
     - PASS
     - Slot skew 0.120 ns slow, top 0.126 ns slow, slot ports 0.994 ns
   * - check-reset-tree, slot
     - FAIL
     - ``FAIL  reset  slot  188 of 3725 flops reached from u_reset_sync``
   * - check-reset-tree, top
     - PASS
     - Recovery and removal met in every domain
   * - check-flat-timing
     - PASS
     - clk_core setup 0.209 ns slow, hold 0.045 ns fast, skew 0.281 ns
   * - check-em
     - PASS
     - Worst segment 33.5% of its limit (top Metal1)
   * - eq-slot
     - PASS
     - ``PASS  equivalence  proof holds, exit 0; wanted holds, exit 0``

The reset-tree failure on s01 is expected, because the slot's datapath
registers had their reset pins tied off before commit f488088. Every slot
flop must take the synchronized reset (Caerleon-ROC Functional
Specification, section 8.1). The two synchronizer stages take rst_n and are
not counted. On the slot layout built from commit f488088 the check
printed ``PASS  reset  slot  3725 of 3725 flops reached from u_reset_sync``,
and its -bad target printed 3724 of 3725.

4. Faults found in the checks
=============================

The clock-tree and flat timing checks left out every clock pin that the
rising edge did not reach. With an inverter added on one slot leaf, 8 flops
dropped out and the check still passed on 3719 flops. Such pins are now a
FAIL line, and check-clock-edge-bad keeps that case.

A failed proof left its report in place, so that a second call of eq-slot
found nothing to do and passed. The equivalence macro now fails on any
exit status other than the one wanted, or on a report that is missing, does
not parse or names another verdict, and it renames a failed report. The
checker's wall budget stays at 3600 s, and a timeout 600 s later stops a run
that overstays it.

The scan, four-state reset, TopMetal2 and current-density targets ending in
-bad used to stop make when their check failed. They now succeed only on
the planted FAIL line, like the new targets.

5. Not checked
==============

The TopMetal2 check measures nothing on the present top, which has no
TopMetal2 line wider than 5 um, so its pass holds only until a wide strap
is drawn. The reset pin is found by its name (RESET_B), and the polarity
along the release path is not followed. Only the slot has a rule that every
flop takes its domain's reset. The top's domains release over up to
3.7 ns, for which no limit applies. The clock-tree and reset-tree faults
are planted in the slot alone. The timeout around the equivalence run was
not reached in any run.
