.. ----------------------------------------------------------------------------
.. r12_reset_mend_layout.rst
.. Both levels laid out again with the mended resets
.. ----------------------------------------------------------------------------

===================================================
r12 Both Levels Laid Out with the Mended Resets
===================================================

1. Change
=========

Three faults of the top's RTL were mended in commit ae7d2ce: the sample
front's copy of the core reset, which a core reset made while clk_adc was
stopped never reached; the reset synchronizers' own flops, which a low
reset pin cleared in scan shift; and the coefficient SRAM pins, which a
core reset changed between clk_core edges (Caerleon-ROC Functional
Specification, sections 8.1 and 8.2). The synchronizer module is shared
with the slot, so both levels were built again from RTL, with eight
threads, in the working tree.

2. First Build
==============

The first build used the previous flow. Synthesis names the slot's
synchronizer flops after the polarity of their clear, which test_mode now
joins (stage1$_DFF_PP0_ in place of stage1$_DFF_PN0_), and the step that
places the slot's reset cells stopped until it took either name. Both
levels then reached the final database: the routed state of the ECO stage
read +0.858 / +0.064 ns (setup / hold) for the slot and +0.466 / +0.071 ns
for the top, with no pin over a limit. The sign-off of that layout passed
at the slot but for its record, and failed at the top on two checks:

- crossings: the synchronized core reset reached the clear pins of the
  sample front's two copy flops, a crossing with no entry. The
  configuration now lists it as a reset crossing into that chain alone.
- electrical: 18 pins over the slew limit at the slow corner in both
  modes, worst u_coef_store.u_gate_capture0.u_icg/SCE at 3.005 ns against
  2.507 ns. The net is a leaf of the scan_en fanout tree: an inv_1 at
  (1616, 769) um drives eight loads, one of them the capture gate by
  coefficient SRAM 0 at (461, 629) um, over 0.41 pF of wire. The flow
  timed the same net with 1.02 ns at that pin, because case analysis holds
  scan_en in both modes and the timer gives a constant net no driver
  slew, so repair never saw it.

3. Second Build
===============

The placement and global-route repairs of the top now run with scan_en
and test_mode free and restore their case analysis afterwards (commit
e06434d). The slot's flow does not call them, and its layout is
unchanged. The ECO stage's routed state read +0.134 / +0.080 ns at the
top and +0.858 / +0.065 ns at the slot, and took no round at the top. A
sign-off of crossings, electrical, slack, clocks, structure and equiv, in
a folder of its own, passed at both levels: the top's worst setup is
+0.191 ns at slow, on the register read path from u_reg_bridge.cmd_addr[3]
to u_regs.rsp_rdata[4], where an a22oi_1 drives 157 fF, and its worst hold
+0.077 ns at fast.

compare-timing against that sign-off read the 20 worst endpoints of each
mode and corner within 5 ps (setup) and 2 ps (hold) of the sign-off at
the top, and within 1 ps at the slot, the port endpoints aside, which the
flow reads lower by their reference pin's derate. These figures and the
ECO stage's routed state give the reason of the ECO stage's margins of
0.01 ns for setup and 0.03 ns for hold, in its comment.

The whole sign-off of these layouts is run s15.
