.. ----------------------------------------------------------------------------
.. r04_first_placement.rst
.. First placement of both levels
.. ----------------------------------------------------------------------------

==================================
r04 First Placement of Both Levels
==================================

1. Outlines
===========

The slot outline follows from its macros and the starting utilization.
Its width is two map macros and a 40 um channel, and its height is a macro,
its 40 um halo and 129 rows. With four direct lags the scan-inserted netlist
holds 366,567 um2, which is 52.0% of the free row area (705,216 um2). The
top's outline follows from four slots, a 210 um stub for the 185 north
ports, and a 52-row spine. A first top run with the 49-row spine of the
eight-lag slot started at 56.4%, outside the floorplan check's 54% +- 2,
so the spine was raised to 196.56 um, which gives 53.2%.

.. list-table:: Outlines (commit ff8b73d)
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Die (um)
     - Placed cells
     - Start utilization
   * - roc_slot
     - 1,450.08 x 672.84
     - 20,518
     - 52.0%
   * - caerleon_roc
     - 3,114.24 x 1,549.80
     - 17,465
     - 53.2%

2. Timing
=========

Timing was read after detailed placement, with ideal clocks, scan flops,
OCV and uncertainty, in each mode at both corners. The worst lines of the
placement logs follow.

::

  roc_slot func, placed
    clk_core        0.873      0.000     -0.588        0
    asynchronous    1.822      0.000      0.272        0
    clk_core  0.873  depth 31  u_map.count[0] -> u_direct.acc_i[3][4]

  caerleon_roc func, placed
    clk_core        0.435      0.000     -0.265        0
    clk_adc        22.948      0.000      0.169        0
    pclk            8.640      0.000      0.065        0
    clk_sys         3.164      0.000      0.171        0
    clk_core  0.435  depth 12  u_reg_bridge.cmd_addr[3] -> u_regs.rsp_rdata[2]
    clk_core  0.444  depth  1  u_coef1.u_macro/A_DOUT[0] -> u_coef_store.read_capture[64]

Setup is met at both levels with margin, so no RTL path needs changing
before the clock tree. The hold figures are the map and coefficient SRAM
input pins, which the clock tree stage covers with delay cells.

In an earlier top run at a placement density of 0.60, the DROPPED counter
of slot 2 was split between the south stub and the spine over 0.11 pF of
wire and missed by 1.704 ns. The density was raised to 0.70, which keeps
the register block together, and the path now has +0.78 ns.

3. Checks
=========

The floorplan check passed all items on the slot at start and placed, and
on the top at start: pin sides, macro orientation and halos, utilization,
chains (six in the slot, 30 at the top, at most 1,000 flops each, one clock
domain each), routing layers, no slot pin within a coefficient SRAM's
x-span (0 of 904), and a Metal5 via on all 200 Metal4 supply pins of each
coefficient SRAM. Equivalence of the placed slot netlist with its RTL ended
EQUIVALENT. That proof leaves registers unpaired and treats one unreachable
x of the reference (a multiplexer default in the drain sequencer) as free.
A planted one-gate change had not been decided after nine minutes and was
stopped, so the proof has not yet been seen to fail on a bad netlist.

4. Not run
==========

No clock tree, routing, extraction or sign-off run belongs to this record.
