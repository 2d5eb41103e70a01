.. ----------------------------------------------------------------------------
.. r05_trees_and_routing.rst
.. Clock trees, reset tree and routing of both levels
.. ----------------------------------------------------------------------------

=========================================
r05 Clock Trees, Reset Tree and Routing
=========================================

1. Slot reset tree
==================

After placement the release net of the slot's synchronizer had been
buffered up to 14 deep by the placer's repair, and the first timing repair
after the clock tree pushed the release skew over 188 reset pins to 3.9 ns,
against the 0.6 ns limit. The 54 repair buffers were removed, the tree was
built again beside clk as a balanced clock-like tree, and its 34 cells and
35 nets are held fixed so that later repair cannot buffer it again.

.. list-table:: Slot reset release (commit 59396bd)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First repair
     - Slow
     - Fast
   * - Release skew (ns)
     - 3.9
     - 0.049
     - 0.013
   * - Recovery slack (ns)
     - not read
     - 4.988
     - 6.165
   * - Removal slack (ns)
     - not read
     - 1.394
     - 0.495

2. Clock trees
==============

The slot's tree has 3,731 clk_core sinks. The map macros lead the slot's
flops by at most 0.058 ns, inside the 0.1 ns cap of the plan. The top's
tree is balanced against the slot's insertion, so the flat skew across every
clk_core sink, slots and macros included, stays within 0.6 ns. The figures
come from the project's clock-tree and flat timing checks on the routed,
extracted layouts.

.. list-table:: Clock figures (commit 59396bd)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Slot clk_core insertion from its port (ns)
     - 1.013
     - 0.413
     - 2.7
   * - Slot clk_core skew (ns)
     - 0.120
     - 0.043
     - 0.6
   * - Top clk_core insertion from the pin (ns)
     - 2.051
     - 0.811
     - 5.1
   * - Top pin to a slot clock port (ns)
     - 0.994
     - 0.392
     - 2.4
   * - Flat clk_core skew, all sinks (ns)
     - 0.281
     - 0.089
     - 0.6
   * - clk_adc, pclk, clk_sys skew (ns)
     - 0.031, 0.022, 0.038
     - 0.011, 0.010, 0.027
     - 0.5
   * - test_clk skew in shift mode, flat (ns)
     - 0.281
     - not read
     - 0.5

3. Routing
==========

The first top DRC run found 71 spacing markers (M2.b, M3.b) where the top's
wires met the slot's pins. The slot now keeps Metal1 to Metal3 out of its
1.5 um port strip and reaches each pin through its own Metal4 column. The
top then showed 3 to 11 antenna faults on long wires into slot inputs,
which the router's own check did not see, because the slot's abstract
carried no antenna data. Each slot input now has a diode, 154 in all, and
the abstract keeps the antenna figures. After extraction one coefficient
SRAM data input missed hold by 25 ps and one buffer exceeded its
capacitance limit. Repair on the extracted wires with larger slew and load
margins cleared both.

The global router reported no gcell edge over its raw capacity on either
level. The top has about 7,800 edges over the adjusted capacity in the
spine, where the adjustment holds back half of Metal3, and detailed routing
cleared them. The report does not split overflow by layer, so review
finding R7 rests on the absence of raw overflow on every layer.

The final timing of the flow, after extraction, is shown below.

::

  roc_slot func, extracted
    clk_core                      0.958      0.000      0.079        0
  caerleon_roc func slow
    clk_core                      0.209      0.000      0.203        0
    clk_sys                       2.513      0.000      0.482        0
  caerleon_roc func fast
    clk_core                      2.426      0.000      0.045        0

4. Not done
===========

The slot keeps one Metal1 loop that the router's wiring check reports and
the sign-off does not flag. The top's reset domains other than the slots
release over up to 3.7 ns. No limit applies to them, but the spread is
noted. Electromigration from the IR run's current files is not yet checked
by a script of the project. No ECO stage was needed.
