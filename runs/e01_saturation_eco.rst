.. ----------------------------------------------------------------------------
.. e01_saturation_eco.rst
.. Saturation-flag ECO on the release 1.2 slot
.. ----------------------------------------------------------------------------

==============================================
e01 Saturation-Flag ECO on the Release 1.2 Slot
==============================================

1. Change
=========

Header bit 31 becomes the saturation flag of the Caerleon-ROC Functional
Specification, section 5.5. The RTL change is eco/rtl_saturation.patch:
four bank flags in slot_map, a direct flag and three held copies in
slot_direct, and the OR of the held and bank flags into the header in
slot_drain. The ECO stage of Caerleon-ROC Implementation Plan, section
15.2, ran on release 1.2's final slot database as make rebuilds it, with
eight threads, from the working tree of commit 73b7d88. Release 1.2 has
no spare cells, so the ECO adds cells to the base layers. The figures of
section 3 come from the stage's own timer and extraction, those of
section 4 from partial sign-off runs of signoff/roc_slot_eco.toml on the
same layout.

2. Logic Joined to the Frozen Netlist
=====================================

The patched RTL, synthesized with the frozen settings, holds the eight
new registers and 106 more cells than release 1.2's netlist, since its
cones rebuild the adders and comparisons of the six clamping lanes. The
ECO copies none of them. In each lane the output bits of the adder are
o21ai cells whose two select pins are shared by every bit, and the sum
is passed only for one pair of select values. The logic step finds these
gates by query, reads the clamp condition from the cell's Liberty
function, and builds each lane's clamp with one nand2b on the two select
nets, as the log shows::

    lane map0: bit 0 gate _11006_ (sg13g2_o21ai_1), selects B1, A2, clamp table 1 1 0 1, by sg13g2_nand2b_1 on B=_02667_, A_N=_02682_
    lane direct_i: bit 2 gate _10326_ (sg13g2_o21ai_1), selects B1, A1, clamp table 1 1 0 1, by sg13g2_nand2b_1 on B=_01984_, A_N=_01987_
    write_load _02368_, first u_map.first, pass_bank u_map.pass_bank\[0\], u_map.pass_bank\[1\]
    FIFO bit 31: 4 loads of _01590_ moved to eco_sat_bit31
    41 cells added, 0 dead gates removed

Only bits 0 to 8 of a lane are used to find the selects, because
synthesis used the don't-care of the higher bits, whose gates take
selects that are not the overflow condition. A first copy that took the
clamp as ~A2 | B1 for every o21ai was proven not equivalent, with the
checker naming the lane's gate. Header bit 31 joins the FIFO's input by a
gate after the frozen one, so no frozen cell is removed. The joined
netlist (eq-slot-eco-logic) and the final netlist (eq-slot-eco) are
proven equal to the patched RTL.

3. Trees, Scan and Routing
==========================

The four bank flags join the nearest clk_core leaves with room, and the
direct flag a leaf of the step gate's tree. Every leaf of an entry gate's
tree already drives eight flops, the most that the own clock-tree check
allows, so the first run put each held copy on its gate's trunk net. The
trunk reaches a flop about 0.2 ns before the leaves do, and the slot's
clock spread rose from 0.155 to 0.285 ns at slow, over the slot tree's
0.2 ns share of Caerleon-ROC Sizes and Margins, section 10.6. Each held
copy now has a leaf driver of its own, a copy of the nearest leaf's
inverter on the same branch, placed beside it, and the spread is 0.175
ns. The new flops join the slot reset at the nearest reset leaves, and
scan chains 1 and 2 at the nearest links, four flops each.

The picture below shows the new cells highlighted over the part of the
slot that holds them (x 150 to 900 um, y 170 to 440 um), drawn by make eco
as build/roc_slot_eco/8_final_cells.png. Each new cell stands at most
31 um from the place that the placement step aimed at (3_place.log).

.. image:: pictures/roc_slot_eco_cells.png
   :width: 600

The touched nets are routed incrementally on Metal1 to Metal4. The
repair step works only on the paths through new cells, which the stage's
timer read at +0.181 ns after routing. Two rounds added 18 buffers and
brought them to +0.516 ns, and a third round, which left less slack, was
taken back. Fill, antenna check and extraction at each corner end the
stage. The figures before and after are listed in the following table.

===================================  ================  ================
Figure (stage timer, slow unless     Release 1.2       ECO
stated)
===================================  ================  ================
Cells added, removed, moved          -                 62, 0, 0
Worst setup, func                    +0.898 ns         +0.516 ns
Worst setup to the map writes        +1.120 ns         +0.950 ns
Worst hold, fast                     +0.077 ns         +0.077 ns
Worst hold to the new flops, fast    -                 +0.174 ns
clk_core insertion                   1.311 to 1.467    1.311 to 1.486
clk_core spread, slow and fast       0.155, 0.071 ns   0.175, 0.080 ns
Reset release spread, slow and fast  0.235, 0.102 ns   0.236, 0.103 ns
Flops reached by the slot reset      3,725             3,733
Scan chains 0 to 5                   621 (5), 622      621, 625, 625,
                                                       621, 621, 622
Loads on the 64 read-data nets       196               196
Loads on the 40 addend nets          127               127
Unrouted nets, router violations     0, 0              0, 0
===================================  ================  ================

Each of the twelve select nets gains one load, and the slack of the
worst path through it falls by 0.24 to 0.87 ns in the stage's timer,
as listed by make eco in eco_summary.txt. The read-data (a_capture) and
addend nets gain no load. The DEF's special wiring on Metal5, Via4,
TopMetal1 and TopVia1 is identical, statement for statement, and the
GDS of those layers has no shape added or removed (XOR area 0). No
signal wire is on Metal5 or TopMetal1.

4. Sign-off Figures
===================

The sign-off's own timer reads the frozen adders about 0.27 ns earlier
than the stage's, so its slacks are higher. Its figures on the ECO layout
are listed in the following table.

===================================  ================  ================
Sign-off figure                      Release 1.2       ECO
===================================  ================  ================
Setup, slow, func                    +0.954 ns         +0.871 ns
Hold, fast, func                     +0.0906 ns        +0.0904 ns
Worst setup endpoint                 map read-data     u_map.saturated[1]
                                     capture           from u_map.first
Cells added, removed, moved,         -                 62, 0, 0, 0
resized
Nets rerouted                        -                 215
Placed cells                         15,801            15,863
Cell area                            354,336 um2       355,468 um2
Wire length                          971,554 um        978,211 um
Workload power at typical            14.39 mW          14.43 mW
Static IR drop                       0.034%            0.034%
DRC, LVS                             clean             clean
===================================  ================  ================

The setup loss of 0.083 ns is within the ECO's goal of 0.1 ns, and the
hold loss of 0.0002 ns within its 0.02 ns. About 150 of the 215 rerouted
nets are neighbours that the router moved out of the way of the new
wires.

5. Top
======

The top keeps its database. Written again with the ECO slot's views, its
DEF is byte for byte release 1.2's, and the ECO slot's LEF is identical to
release 1.2's. Its GDS is streamed again with the ECO slot's layout, and
its LEF and timing views are written again against the ECO slot's timing
views. With release 1.2's final DEF as its start, the sign-off's frozen
check stopped with "frozen.start is the final layout itself", since the
two files are equal. The start is now release 1.2's final DEF written as
a database by OpenROAD (make target build/caerleon_roc_eco/start.odb),
and the comparison passes all 21 items: netlist, placement, clock tree,
ports, pins, pin order, outline, base layers and every routing layer.

6. Not Checked
==============

The stage's repair works on the new cells only. The flag paths remain the
slot's worst setup paths at the slow corner. The figures of section 4
come from partial sign-off runs (frozen, equiv and timing, then layout,
decks and goals). The whole sign-off runs of release 1.3 are recorded
in run s07.
