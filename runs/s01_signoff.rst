.. ----------------------------------------------------------------------------
.. s01_signoff.rst
.. Whole sign-off of both levels
.. ----------------------------------------------------------------------------

=============================
s01 Sign-off of Both Levels
=============================

1. Runs
=======

The sign-off command ran whole on the routed slot and then on the routed
top, each with eight cores and --record, from the layouts of commit
59396bd. Both gave SIGNOFF PASS. The verdict lines and figures are kept in
excerpts/signoff_slot.txt and excerpts/signoff_top.txt, copied from the
runs' output, and runs/signoff.csv holds the recorded figures.

::

  SIGNOFF PASS roc_slot: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS caerleon_roc: 30 passed; not applicable: frozen, rebuilt, faults, record

2. What led there
=================

The first whole runs of the day failed on items that the following fixes
removed. The table gives each item, its figure and the fix.

.. list-table:: Items of the first whole runs
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Item and figure
     - Fix
   * - roc_slot
     - design: the bench builds the top, whose coefficient SRAM was not listed
     - Both SRAMs named in the slot's design description
   * - roc_slot
     - record: no row, then excepted endpoints 12 against 8 recorded
     - A run with --record on the final layout alone
   * - caerleon_roc
     - structure: apb_addr[1:0] and apb_enable unread
     - Listed with their reasons: word addressing, and an access phase that follows from the APB protocol
   * - caerleon_roc
     - antenna: three coefficient nets into u_slot3, ratio up to 331 against 200
     - Diodes at the slot's inputs and antenna figures in its abstract (r05)
   * - caerleon_roc
     - electrical: u_coef0 A_BM[58] slew 0.610 ns against 0.595 ns
     - Repair on extracted wires with larger slew and load margins
   * - caerleon_roc
     - sdc: scan ports at 0 ns in func mode
     - Half of the clk_core period outside the block, as a slot port has
   * - caerleon_roc
     - levels: the slot's report said FAIL
     - The slot's passing run above

3. Figures
==========

The main figures of the two passing runs are listed below.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - roc_slot
     - caerleon_roc
   * - Setup slack, worst mode and corner (ns)
     - +1.012
     - +0.314
   * - Hold slack, worst (ns)
     - +0.100
     - +0.115
   * - Mean clock latency at port registers (ns)
     - 0.991
     - 2.214
   * - Clock skew at its own registers (ns)
     - 0.089
     - 0.293
   * - Clock slew at typical (ps)
     - 55
     - 58
   * - Static IR drop (% of supply)
     - 0.039
     - 0.071
   * - Power, workload (mW)
     - 28.65
     - 136.94 (slots included)
   * - Placed cells
     - 21,595
     - 19,417
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control (%)
     - 96.7, 90.0
     - 86.7, 90.0
   * - Line and branch coverage (%)
     - 100, 100
     - 99.1, 99.1

The IR figures come from supplies fed over every block pin on the top
supply layer, as the sign-off does for a block. They leave out the drop in
the package and the chip grid above the block.

4. Own checks
=============

make checks ran on the same layouts and passed (scan shift through all 30
chains, no unknown control output after reset and restart, TopMetal2
spacing, clock and reset trees, flat timing across the hierarchy, and DC
current density). Their reports are in excerpts/. The current-density
check holds each wire at its layer's minimum width and each via at one cut,
so its pass is an upper bound. The TopMetal2 check passes without a case to
judge, because every TopMetal2 strap is 4 um wide, under the 5 um at which
the rule applies.
