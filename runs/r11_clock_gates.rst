.. ----------------------------------------------------------------------------
.. r11_clock_gates.rst
.. Top clock trees of revision 3 and their trial builds
.. ----------------------------------------------------------------------------

=====================================================
r11 Top Clock Trees of Revision 3 and Trial Builds
=====================================================

1. Cause
========

On release 1.4's final top (the base of runs s08 to s10) the own
clock-tree check, with the shares of Caerleon-ROC Sizes and Margins,
section 10.6, fails three items::

    FAIL  clock  clk_core  slow        flop_skew         0.228 ns, limit 0.2
    FAIL  clock  clk_core  slow        lead              0.183 ns, limit 0.1
    FAIL  clock  test_clk  shift_slow  sink_skew         0.380 ns, limit 0.35

The sinks of every clock gate of the top were listed with their places
and arrivals (a scratch script on the extracted layout). The fifteen
latest clk_core and test_clk sinks were all coef_data bits of the
coefficient store at the east end of the spine, behind u_gate_coef, whose
132 sinks spanned x = 343 to 2,699 um at 2.431 to 2.561 ns. The store's
capture gate u_gate_capture spanned the whole spine too (128 sinks, x = 23
to 3,063 um). The coefficient SRAMs' clock pins, on the root tree above the
register gates, led the registers' mean by 0.183 ns.

2. Trial Builds
===============

Each trial rebuilt the top from the step named, with the slot of release
1.4 and eight threads, and the clock-tree check ran on its extracted
layout. The figures are the check's: the top's own flops (flop_skew),
the SRAM clock lead over the flops' mean, and test_clk over every sink
with the slots' flops (sink_skew), each at slow and fast. WNS and hold are
the flow's final report of clk_core.

.. list-table:: Trial builds of the top
   :header-rows: 1
   :widths: 6 36 10 10 10 10 9 9

   * - Build
     - Change from the build before
     - Flops slow (ns)
     - Flops fast (ns)
     - Lead slow (ns)
     - test_clk slow, fast (ns)
     - WNS (ns)
     - Hold (ns)
   * - t1
     - u_gate_coef split by SRAM, SRAM clocks delayed to the flops' mean
     - 0.434
     - 0.230
     - -0.029
     - 0.509, 0.245
     - +0.147
     - +0.060
   * - t2
     - u_gate_capture split by SRAM as well (commit fc15f17)
     - 0.362
     - 0.118
     - -0.040
     - 0.559, 0.196
     - +0.162
     - +0.093
   * - x2
     - t2 with the router's own tree repair after routing, func and shift
     - 0.362
     - 0.118
     - -0.040
     - 0.559, 0.196
     - +0.162
     - +0.093
   * - x1
     - t2 with clock nets on Metal3 to Metal5
     - 0.282
     - 0.134
     - -0.051
     - 0.438, 0.188
     - +0.098
     - +0.085
   * - x3
     - x1 with the router's tree repair after routing, func alone
     - 0.282
     - 0.134
     - -0.051
     - 0.438, 0.188
     - +0.077
     - +0.085
   * - x4
     - x1 with a tree skew aim of 0.1 ns
     - 0.308
     - 0.132
     - -0.023
     - 0.373, 0.132
     - +0.228
     - +0.072
   * - x5, x6
     - x1 with clock wire capacitance of the tree step raised by 40% and
       25%
     - 0.282
     - 0.134
     - -0.051
     - 0.438, 0.188
     - +0.098
     - +0.085
   * - x7
     - x1 with non-default rules on every tree level
     - 0.282
     - 0.134
     - -0.051
     - 0.438, 0.188
     - +0.098
     - +0.085
   * - x8
     - t2 with clock nets on Metal4 and Metal5
     - 0.357
     - 0.120
     - -0.034
     - 0.527, 0.179
     - +0.277
     - +0.042
   * - x9
     - x1 with the router's tree repair at global route
     - 0.282
     - 0.134
     - -0.051
     - 0.438, 0.188
     - +0.098
     - +0.085
   * - x10
     - x1 with the tree step's estimates by the extraction rules
     - 0.205
     - 0.149
     - -0.039
     - 0.441, 0.219
     - +0.300
     - +0.043
   * - x11
     - x10 with the routing step's estimates by the rules as well
     - 0.211
     - 0.157
     - -0.022
     - 0.435, 0.205
     - +0.616
     - +0.043
   * - t3
     - x11 with the test clock inputs of the adc, APB and system muxes
       delayed to the core domain's mean (commit e4d9f9e)
     - 0.162
     - 0.119
     - -0.046
     - 0.251, 0.138
     - +0.753
     - +0.028
   * - x15
     - t3 with a placement density of 0.68 in place of 0.70
     - 0.164
     - 0.097
     - 0.014
     - 0.244, 0.131
     - +0.682
     - +0.033
   * - x16
     - t3 with the placer's second random draw
     - 0.173
     - 0.129
     - 0.052
     - 0.225, 0.129
     - +0.199
     - +0.041
   * - x13
     - t3 with a tree skew aim of 0.15 ns
     - 0.308
     - 0.225
     - -0.021
     - 0.316, 0.225
     - +0.784
     - +0.028

The tree step's own estimate of the top's flops stayed between 0.107 and
0.136 ns in every build up to x9, while the routed figure came out 0.15 to
0.3 ns wider. The late subtrees were those of gates whose registers follow
slot ports along a slot edge, such as the bin-step registers of slot 2 at
x = 953 to 1,514 um. On x1, the upper nets of such subtrees extracted 13
to 63% above their estimates (clknet_2_1_0__00450_: 0.0185 pF estimated,
0.0301 pF extracted, 209 um routed against 165 um between its pins). The
tree step priced clock trunks by the layers they route on, so clock wire
values given to it changed nothing (x5 to x7), and the router's tree
repair undid every round it tried, since each added skew to test_clk or
to clk_core. Estimates by the extraction rules with the extraction's cut
resistances (20 ohm a cut, against the platform's 2) brought the routed
spread of the top's flops to 0.205 to 0.211 ns.

In shift mode the tree step had left the adc, APB and system domains'
registers 0.14 to 0.23 ns ahead of the core's at the slow corner, the
early end of the test_clk figure. Five buffers ahead of the three muxes'
test clock inputs bring each domain within 0.05 ns of the core's mean in
the tree step.

Builds x15 and x16 ran the release flow on two other placements, at a
density of 0.68 and on the placer's second random draw. Both meet every
figure, with the flat timing check's test_clk at 0.336 and 0.214 ns.
Build x13 shows that the result still depends on the tree step's skew
aim: with 0.15 ns in place of 0.2 ns both flop figures miss. It was not
taken.

3. Result
=========

Build t3 is the flow of the release. Its figures beside release 1.4's
layout are given in the following table.

.. list-table:: Clock figures of the top
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Target (ns)
     - Release 1.4
     - t3
   * - Top's own flops, clk_core, slow and fast
     - 0.2
     - 0.228, 0.171
     - 0.162, 0.119
   * - SRAM clock lead over the flops' mean, slow and fast
     - 0.1
     - 0.183, 0.061
     - -0.046, -0.002
   * - test_clk over every sink, clock-tree check, slow and fast
     - 0.35
     - 0.380, 0.188
     - 0.251, 0.138
   * - test_clk over 18,689 sinks, flat timing check, slow and fast
     - 0.35
     - 0.380, 0.188
     - 0.344, 0.168
   * - clk_core over every sink, flat timing check, slow
     - 0.6
     - 0.310
     - 0.344

The flat check counts the slots' map SRAM clock pins, which lead the
slots' flops, so its test_clk figure is 0.093 ns above the clock-tree
check's and leaves 6 ps of the 0.35 ns target. With the clk_core figure
of the flat check it also shows that the top's flops now end later than
the slots' by about 0.08 ns on average. The clock-gate count at the top
rises by two, one for each of the store's gates, and the store's index
register is kept once for each SRAM half.

The sign-off's logic, timing and layout groups (routing, antenna, grid,
placement, macros) passed on t3 with setup +0.749 ns and hold
+0.028 ns. The checks run on t3 were the clock-tree, flat timing and
reset-tree checks, and check-clock-share-bad, which fails as it must on a
delay cell planted on a store leaf (top flops 0.670 ns, test_clk 0.759
ns).

4. Not Done
===========

Build x14 ran the flow of t3 again from the floorplan with four threads
in place of eight. It gave the same figures to the picosecond (top flops
0.162 and 0.119 ns, lead -0.046 ns, test_clk 0.251 ns, setup +0.753 ns),
so it shows that the result repeats. Builds x15 and x16 (section 2) give
two other placements. Builds other than t3 ran no sign-off. The figures in
section 2 for t1 and t2 come from the check run on those builds before
they were overwritten; their layouts are not kept.
