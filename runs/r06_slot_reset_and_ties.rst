.. ----------------------------------------------------------------------------
.. r06_slot_reset_and_ties.rst
.. Slot reset to every flop, wiring loops and tied SRAM pins
.. ----------------------------------------------------------------------------

===================================================
r06 Slot Reset to Every Flop, Loops and Tied Pins
===================================================

1. Slot reset
=============

In run s01 the slot reset reached 188 of the slot's 3,727 flops. The
datapath registers had no reset, so synthesis tied their reset pins high,
although Caerleon-ROC Functional Specification, section 8.1, asks for the
release to reach every slot flop in one clk_core cycle. The reset-tree
check did not count the slot's flops and passed. It now does, and on the
s01 layout it fails as follows (run c01)::

  FAIL  reset  slot  188 of 3725 flops reached from u_reset_sync

Every slot register now clears on the synchronized slot reset (commit
f488088), and the map SRAM contents stay as they are. The synchronizer and
its test_mode gate are placed firm in the second row beside rst_n on the
spine edge, and the clock-tree step grows the reset tree from there beside
the clock's, clustered by eight, the kit's fanout limit, and held from
later repair (commit 503f46e). The tree's release, measured by the
reset-tree check on the routed slot of commit eaefee6, is compared with
s01 in the following table.

====================================  =================  =================
Figure                                s01                r06
====================================  =================  =================
Flops reached from the                188 of 3,725       3,725 of 3,725
synchronizer
Tree cells                            34                 696
Release at slow (ns)                  2.426 to 2.475     2.615 to 2.825
Release skew, slow and fast (ns)      0.049, 0.013       0.210, 0.096
Recovery slack, slow and fast (ns)    4.988, 6.165       4.567, 5.974
Removal slack, slow and fast (ns)     1.394, 0.495       1.472, 0.548
====================================  =================  =================

The release times count from the clock edge at the slot's clk port, so
every flop is released within one 7.142 ns cycle at both corners, with at
most 0.210 ns of the 0.6 ns skew that the specification allows. The 3,725
flops are every slot flop but the synchronizer's own two, which take the
raw reset. The bench, the four-state reset check and the restart figure
(22 cycles) are unchanged.

2. Wiring loops
===============

The router's wiring check reported one loop in the slot, not counted by
the sign-off. On this layout it was on the input net coef_data[22]: the
router reached the pin of the antenna diode beside the port buffer with a
Via1, and then, on its way to the buffer's pin on the same Metal1 track,
dropped a second Via1 onto the same diode pin. The two vias and a short
Metal2 piece closed a loop through the pin. In s01 the loop was two vias
on the output pin of one inverter (net166). The router's own repair gives
up on both.

After the last detailed route, every net that the wiring check lists with
a loop now loses its wire and is routed again, for up to three rounds.
The slot then has no loop (one net routed again). At the top, three loops
stay after three rounds, on _00452_ and net4458 (Metal1, two vias on one
cell pin) and on u_coef_store.coef_data[108] (Metal4, where the net joins
the stacked pins of slots 1 and 3 and touches one pin twice). A loop is a
second path within one net, ending on metal of the same pin, so it is
neither an open nor a short, and the sign-off's routing check passes with
them. They stay listed in the README.

3. Tied SRAM pins at the top
============================

The first whole-layout runs of the new top failed the electrical check on
the coefficient SRAMs' bit-mask pins::

  fail slew/func/slow_1p08V_125C: 4 pins over; worst u_coef1.u_macro/A_BM[43] 0.6953 ns (at most 0.5952)
  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef0.u_macro/A_BM[60] 0.6342 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_drain_arb.buffer[927]$_DFFE_PP_/Q 303.8 fF (at most 300)

Synthesis gives one tie cell for the 128 bit-mask pins, the delay pins and
the reset pins of every top register without reset, 1,893 pins across the
die. Timing repair skips constant nets, so the layout flow never sees their
slew. Giving every tie load its own tie cell did not hold, because repair
merges tie cells again. Each of the SRAMs' 412 tied pins now gets its own
tie cell before placement, held from repair, and the global-route cap
margin rose from 15% to 25% of the limit (commit eaefee6). The routed
repair at the top reads the nominal extraction, which has 12% less
capacitance than the slow corner's. The register read path from
u_reg_bridge.cmd_addr[4] to u_regs.rsp_rdata[13] read +0.402 ns there and
-0.059 ns on the slow corner's parasitics, so that repair now aims 0.3 ns
high.

================================  ==================  ==================
Figure (top)                      Before              After (eaefee6)
================================  ==================  ==================
Electrical check (sign-off)       4 pins over         passed
Setup slack, slow (ns), flow      -0.059              +0.277
Hold slack, fast (ns), flow       +0.065              +0.095
Tie cells                         31                  421
Loops left                        2                   3
================================  ==================  ==================

The sign-off's layout and timing checks then passed on this top, DRC and
LVS left to the whole runs of s02.
