.. ----------------------------------------------------------------------------
.. r10_spare_cells.rst
.. Spare-cell groups at both levels
.. ----------------------------------------------------------------------------

===========================================
r10 Spare Cells
===========================================

1. Step
=======

The power-grid step of each level places the spare groups of the
Caerleon-ROC Implementation Plan, section 7.4, as fixed cells after the
macros and the grid, and writes spares.rpt. Each group is 16 cells and
five ties in three abutting rows, placed at the free spot nearest its
point on a set of lanes, clear of blockages, fences and fixed cells. The
scan step leaves the spare flops out of the swap, the chain order and the
stitch. The figures below come from the build at eight threads of commit
0634abf, and are listed in the following table.

=====================================  =====================  =====================
spares.rpt                             roc_slot               caerleon_roc
=====================================  =====================  =====================
Groups                                 16                     22
Cells, ties included                   336                    462
Ties (tielo, tiehi)                    80 (64, 16)            110 (88, 22)
Loads a tie                            6 to 8                 6 to 8
Spare area                             4,993 um2 (0.82%)      6,786 um2 (1.25%)
Largest distance, site to a group      139.2 um               140.3 um
Spare flops, repeaters above them      32, 7                  44, 11
=====================================  =====================  =====================

A 5 by 3 grid of 15 groups left the slot's corners 160 um from a group, so
the slot has two lanes of eight. At the top, 21 groups left 148.5 um,
because the spine's fences push one group out of place, so it has 22: one
in the row column at each end of the spine, three in the rows under each
coefficient SRAM's keep-out (finding S5), eight across the middle of the
spine and three up each stub. The clock leaf spare is the master that the
tree builder gives most leaves, sg13g2_buf_4 in the slot (414 of 634
leaves) and sg13g2_inv_4 at the top.

The final layouts of run s08 are shown below with the spare groups in
green, the slot first and then the top (make spare-pictures).

.. image:: pictures/roc_slot_spares.png
   :width: 600

.. image:: pictures/caerleon_roc_spares.png
   :width: 600

2. Checks
=========

The floorplan check holds the group count, the full set of each group,
the ties (at least five a group, at most eight loads a tie, do-not-touch),
that every spare input is on a tie of its group and no output drives a
net, the reach, and the flops' clock and scan pins. check-floorplan-routed
holds each spare flop on an ungated leaf of the built tree. The start
utilization counts the design's cells without the spares: 52.2% in the
slot and 54.3% at the top, against 52% and 54% within half a point. The
placed slot, spares included, is at 55.8%.

check-spares-bad deletes group 5 from the placed slot, and the check
prints the following lines.

::

    FAIL  spare groups           15 groups, want 16, 0 without the full set, 0 cells not fixed or held
    FAIL  spare reach            334443 open row sites, farthest 207.5 um from a group at (995.76, 5.67), limit 150 um

check-spare-flop-bad moves one spare flop's reset and scan data off their
ties, which the reset-tree and scan checks catch.

::

    FAIL  reset  spare 32 flops held in reset by a low tie, 1 not (spare_g00_flop_0)
    FAIL  scan  roc_slot: 1 spare flop pins off their ties or driving a net, first spare_g00_flop_0/SCD

The scan shift passes through all 30 chains with 32 spare flops in each
slot and 44 at the top on none. The reset-tree check reaches all 3,733
slot flops from the synchronizer and finds every spare flop held in reset
by a low tie. The power-group script counts the spares as a group of their
own.

The sign-off's structure check reports no constant output or unread
input of the spares, whose outputs drive no net, so the plan's entries
allowing them by name are not in the configurations. A trial run of the
structure check with such entries (what = "constant_output" and
"unread_input", names = ["spare_*"]) failed with the following line,
because the sign-off refuses an entry that matches no finding.

::

    fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

3. Effect
=========

Each level was built and signed off twice at eight threads, with the
sign-off's Liberty in the flow: without the spares (commit 9462fc1) and
with them (commit 0634abf). The sign-off's figures are listed in the
following table.

==================================  =============  =============  =============  =============
Sign-off figure                     Slot, before   Slot, after    Top, before    Top, after
==================================  =============  =============  =============  =============
Setup, slow (ns)                    +0.773         +0.824         +0.450         +0.609
Hold, fast (ns)                     +0.089         +0.034         +0.049         +0.097
Cell area (um2)                     357,370        361,158        336,530        347,372
Wire length (um)                    981,060        993,750        2,083,200      2,128,720
Workload power (mW)                 14.72          14.79          65.93          67.01
==================================  =============  =============  =============  =============

The spares add 3,788 um2 to the slot's cell area (4,993 um2 of spares,
less the repair that the new placement needed) and 10,842 um2 at the top.
The workload power rises by 0.07 mW and 1.07 mW, of which the power-group
script gives the spare cells 0.146 mW in a slot and 0.255 mW at the top
(run s08), all in the flops' clock pins. The slacks move by the
placement's own spread: the slot's worst hold, into the coefficient ring
registers (u_model.ring), falls to +0.034 ns, still above the flow's hold
margin of 0.03 ns, and the top's worst setup rises. Every other check of
both sign-offs passed in both runs, the record check aside, whose figures
are release 1.3's until the release run.

The top's clk_core and test_clk skew moves by up to 0.2 ns with any
placement change: in the trial builds at four threads it ranged from 0.29
to 0.57 ns for test_clk, against the 0.5 ns limit of the flat timing
check. In this build it is 0.380 ns for test_clk and 0.310 ns for
clk_core at slow. The latest sinks are in the coefficient store's gated
tree, which spans both ends of the spine.
