.. ----------------------------------------------------------------------------
.. r09_timing_views.rst
.. The flow's final timing against the sign-off's
.. ----------------------------------------------------------------------------

===========================================
r09 One Set of Timing Views
===========================================

1. Change
=========

Every timing step of the flow now reads at each corner the cell and SRAM
Liberty files that the sign-off's timer reads, and the final parasitics
are extracted as the sign-off extracts them. Three differences were found
and corrected, each by measurement on the same layout.

- Cell Liberty. The flow read the kit's cell views (revision 0.1.4) and
  the sign-off the flow platform's (revision 0.1.3). The delay tables on
  the paths read are equal in both. The newer revision gives every input
  pin a capacitance range whose upper end is 10 to 13% above the pin's
  capacitance, and setup analysis loads each stage with that upper end.
  Synthesis, every layout step, the views and the own timing checks now
  read the platform's files. The SRAM views were already the kit's, and
  the kit's files equal the sign-off's run-time copies byte for byte.
- Extraction. The layout tool's extractor gave 3.1% more capacitance than
  the sign-off's on the same wires (14.6% on nets under 2 fF), with the
  same rules, cut resistances and corner scales. The final SPEF of each
  level is now extracted by the open timer's extractor from the written
  DEF (flow/lib/extract.tcl). The routing and last repair stages keep the
  layout tool's own extraction, which is the more pessimistic.
- Order of reading. The port budgets take their reference register from
  the clock arrivals that the constraints find. The flow read its
  constraints before its parasitics and so chose another register. The
  final report, the views and the comparison now read the parasitics
  first, as the sign-off does.

compare-timing (scripts/timing.mk) times each level's final database with
the flow's own setup, one corner a session, and compares WNS, TNS and the
sign-off's 20 worst setup and 20 worst hold endpoints of each mode and
corner, within 20 ps. It also compares the Liberty files of the two by
content and fails where the flow reads a file that the sign-off does not,
or leaves out one that holds a cell of the level's netlist.

2. Port Budgets
===============

One difference remains and is explained rather than corrected. The two
timers treat the clock latency of an output delay's reference pin
differently. The sign-off's timer takes the reference register's late
(5% derated up) arrival, and the layout tool's timer takes its early
arrival and credits the reconvergence pessimism. For drn_data[18] of the
slot in func mode at the typical corner, the data arrival is 1.9855 ns
in the flow and 1.9857 ns in the sign-off, and the required time differs
by the reference's latency term alone, as listed in the following table.

=======================================  ================  ================
Reference clock term (ns)                Flow              Sign-off
=======================================  ================  ================
Reference register                       u_model.ring      u_model.ring
                                         [11][65]          [4][58]
Network delay at the reference           0.8551 (early)    0.9454 (late)
Reconvergence credit                     0.0272            0
Setup slack                              2.2535            2.3164
=======================================  ================  ================

The flow is therefore pessimistic at setup on ports, by up to 10% of the
reference latency. compare-timing lets a port endpoint read lower in the
flow by up to 0.3 ns (10% of the largest insertion, 2.8 ns at the top's
slow corner) and never higher than 20 ps, and lists those endpoints
apart. No internal endpoint has such an allowance.

3. Run e01's Gap
================

In release 1.3, the ECO stage's timer read the slot's worst setup at
+0.516 ns on u_map.saturated[1], where the sign-off read +0.871 ns. Each
step below times the endpoints of release 1.3's final slot database
(commit 16103e2) with one more input taken from the sign-off, at the
slow corner in func mode. The results are listed in the following table.

================================  =====  =====  =====  =====  ========
Endpoint (ns)                     (a)    (b)    (c)    (d)    Sign-off
================================  =====  =====  =====  =====  ========
u_map.saturated[1] D              0.516  0.795  0.795  0.870  0.871
u_map.saturated[3] D              0.652  0.931  0.931  1.004  1.005
u_map.saturated[0] D              0.654  0.928  0.928  0.992  0.993
u_map.saturated[2] D              0.666  0.953  0.953  1.019  1.019
u_direct.saturated D              0.860  1.097  1.097  1.151  1.152
u_carrier.increment[31] D         0.898  1.157  1.157  1.221  1.222
u_map.a_capture[17] D             0.938  0.946  0.946  0.950  0.954
================================  =====  =====  =====  =====  ========

Column (a) is the ECO stage as it ran (kit Liberty, slow and fast loaded,
its own extraction), and equals its log. Column (b) reads the sign-off's
Liberty, (c) the final database with its own extraction, and (d) the
sign-off's SPEF. Of the 0.355 ns on u_map.saturated[1], the Liberty
accounts for 0.279 ns and the extraction for 0.075 ns; loading both
corners and the final database account for nothing, and 1 ps is left to
the timers. The flag paths are 31 stages deep, so the input capacitance
range of the kit's revision weighs on them most, while the shallow SRAM
captures lose only 10 to 20 ps. With the Liberty range lines removed from
the kit's file, its slacks equal those of the sign-off's Liberty.

4. Results
==========

The comparison before the change was made on release 1.2's base layouts
and sign-off folders (the flow's kit Liberty, its own extraction, the
constraints read first), and after it on release 1.4's layouts in run
s08. The differences at the 20 worst setup and hold endpoints of each
table are listed in the following table, as flow minus sign-off, with
the number of endpoints over 20 ps.

=====================  ============================  ============================
Table                  Before (ns, over 20 ps)       After, run s08 (ns)
=====================  ============================  ============================
Slot func slow         setup -0.056, 13              -0.008 to +0.001
Slot func typ          setup -0.106, 35              -0.001 to +0.001, 7 ports
Slot func fast         setup -0.068, 31              -0.001 to +0.000, 8 ports
Slot shift, 3 corners  32, 35 and 31 over            -0.001 to +0.001, 6 to 8
                                                     ports
Top func slow          setup -0.203, 41              -0.013 to +0.001, 1 port
Top func typ           setup -0.099, 24              -0.000 to +0.003, 16 ports
Top func fast          setup -0.087, 23              -0.000 to +0.001, 17 ports
Top shift, 3 corners   32, 28 and 26 over            -0.001 to +0.007
=====================  ============================  ============================

After the change every internal endpoint agrees within 13 ps and every
table passes. The port endpoints listed are lower in the flow by 0.032
to 0.125 ns, within their reference pin's derate (section 2). The
Liberty files are the same by content at every corner, and the slot's
sign-off reads one more, the coefficient SRAM's view for its bench,
which holds no cell of the slot. The lines of compare-timing are in
runs/excerpts/compare_timing.txt, and its planted case (the slot's worst
setup endpoint set 30 ps above the sign-off's) fails with the following
line.

::

    FAIL  compare  roc_slot  func   slow  setup u_map.b_capture[10]$_DFF_PP0_/D: flow 0.8542, sign-off 0.8242, difference +0.030 ns

The change moves the flow's own figures but not its result: built with
the sign-off's Liberty and without spares, the slot read +0.773 ns setup
and +0.089 ns hold at the sign-off and the top +0.450 ns and +0.049 ns,
all positive (run r10, section 3).
