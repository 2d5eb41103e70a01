.. ----------------------------------------------------------------------------
.. e02_flight_eco.rst
.. Release 1.5 metal-only ECO on release 1.4's top
.. ----------------------------------------------------------------------------

====================================================
e02 Metal-Only ECO on Release 1.4's Top (Release 1.5)
====================================================

1. Change
=========

Release 1.5 takes the flight front end's Q samples with their sign
reversed at capture (Caerleon-ROC Functional Specification, section 2.1)
and reads ID as 0x524F4302 (Caerleon-ROC Ports and Registers, global
registers). The RTL change is eco/rtl_flight.patch, two lines; the
testbench and model changes are eco/bench_flight.patch and
eco/model_flight.patch (run b07). The stage of Caerleon-ROC
Implementation Plan, section 17, ran on release 1.4's final top database
as make rebuilds it, with eight threads, from the working tree of commit
3f51778; run s09 made the same layout from a clean checkout of that
commit, byte for byte (section 7). The figures of sections 2 to 5 come
from the stage's log and report (build/caerleon_roc_eco/eco_spares.rpt),
those of section 6 from a partial sign-off run of
signoff/caerleon_roc_eco.toml on the same layout and from run s09.

2. Base
=======

Before the stage, check-base wrote the record of the rebuilt release 1.4
layouts and compared it with eco/release_1_4_base.txt: 48 items, both
levels' instance digests (41,534 slot and 35,697 top components, fill
included) and the ten front-end layers of each GDS, all equal. The same
check on a copy of the top with inverter _07382_ moved right by one site
and streamed again (check-base-bad) failed on the top's instance digest
and on Activ, GatPoly, Cont, pSD and NWell, as planted.

3. Targets and ID Select
========================

The stage found the four capture flops of adc_q by name and traced each D
net back to its port through its input buffer (net3820 to net3823), and
the response register's bits 1:0 on the gated response clock. The read
multiplexer's fan-in of bits 1:0 holds 400 nets. Each was evaluated over
all 2,048 values of cmd_addr[11:2] and cmd_write, three times with every
other source random, and compared with the RTL's ID select (a read of
register index 0 of the global block). No net carries it: synthesis
merged index 0 into the AND-OR gates of bit 0. The same search found the
multiplexer's global-block hit in both polarities (_00666_, _00667_ and
two buffered copies) and index 0 inverted (_01927_, _01941_), so the
select is built as NOR(cmd_write, OR(_00667_, _01927_)). After the edits,
the same evaluation showed each capture D equal to its input inverted,
and each response D equal to the old read data XOR the select.

4. Spares
=========

The nearest group of a kind that implements each gate served, and in it
the simplest kind. The distance is the Manhattan distance from the spare
to the pin that it drives, the farthest where it drives two. The spares
used are listed in the following table.

=================  =====  =====  ========  ==========================================
Spare              Group  Kind   Distance  Function
=================  =====  =====  ========  ==========================================
spare_g19_inv_0    g19    inv    93.2 um   inverts adc_q[0] ahead of its capture flop
spare_g19_inv_1    g19    inv    98.0 um   inverts adc_q[1]
spare_g19_nand2_1  g19    nand2  117.8 um  inverts adc_q[2], inputs joined
spare_g19_nand2_0  g19    nand2  64.6 um   inverts adc_q[3], inputs joined
spare_g16_xor2_0   g16    xor2   84.2 um   read data bit 0 XOR the ID select
spare_g07_xor2_0   g07    xor2   202.2 um  read data bit 1 XOR the ID select
spare_g16_nor2_0   g16    nor2   270.0 um  ID select: NOR of cmd_write and the OR
spare_g16_or2_0    g16    or2    9.4 um    OR of not global hit and not index 0
=================  =====  =====  ========  ==========================================

Group g16 holds the only xor2 near the response register, so bit 1's XOR
comes from g07. Free after the ECO: 42 inv, 42 nand2, 43 nor2, 22 and2,
21 or2, 20 xor2, 22 mux2, 22 a21oi, 22 o21ai, 22 buf4, and every clock
leaf driver and spare flop. Six tie nets lost a load and none gained one;
every tie keeps at most 8 loads.

The picture below shows the used spares and the touched nets around the
register file (x 1,380 to 1,720 um, y 600 to 960 um), drawn by make
eco-pictures as build/caerleon_roc_eco/8_final_eco_registers.png.

.. image:: pictures/caerleon_roc_eco_registers.png
   :width: 600

5. Routing and Masks
====================

23 nets were touched: the four adc_q nets and their four new D nets, the
two read-data nets and their two new D nets, the select and its OR, the
three nets that gained a load (cmd_write, _00667_, _01927_) and six tie
nets. Their wires were destroyed and routed incrementally, global and
then detailed, on Metal1 to Metal5 with every cell fixed. The detailed
router ended with no violation after its first repair iteration, found no
antenna violation, and moved the wires of 38 neighbouring nets as it
repaired; no clock net changed. The final DEF's routing differs from
release 1.4's in 61 nets (23 touched, 38 neighbours), and the sign-off
counts 60 nets rerouted.

mask-xor compared release 1.4's and release 1.5's merged top GDS layer by
layer, in 92 s on four threads. Nine layers differ: Metal1 to Metal5 and
Via1 to Via4. No front-end layer differs (Activ, GatPoly, Cont, pSD,
NWell and the empty nSD, PWell, ThickGateOx, SalBlock and nBuLay), nor
TopVia1, TopMetal1, TopVia2 or TopMetal2.

6. Timing and Goals
===================

The worst slack through each touched net, from its own final extraction
before and after the ECO (make eco-slacks, func mode), is listed in the
following table for the nets on timed paths. The tie nets carry no timed
path.

=============================  =========  ==========  ==========  ==========
Net (slow corner)              Setup 1.4  Setup 1.5   Hold 1.4    Hold 1.5
=============================  =========  ==========  ==========  ==========
_04238_, read data bit 0       +1.508     +0.838      +1.394      +1.807
_04368_, read data bit 1       +0.823     +0.377      +1.616      +1.679
_00667_, not global hit        +1.030     +0.420      +2.228      +2.302
_01927_, not index 0           +1.240     +0.521      +1.697      +2.025
u_reg_bridge.cmd_write         +1.005     +0.957      +1.019      +1.042
net3820 to net3823, adc_q      +23.18     +22.83      +1.814      +1.975
=============================  =========  ==========  ==========  ==========

At the fast corner the worst hold through a touched net is +0.569 ns
(read data bit 1), against +0.522 ns before. The top's worst setup is now
bit 1's XOR path, +0.377 ns in the sign-off (release 1.4: +0.609 ns on
another register's path), and its worst hold stays +0.0966 ns, on paths
that the ECO does not touch.

The goals of the ECO configuration, set before its first run, and their
figures are listed in the following table.

=======================  ======  ========
Goal                     Bound   Figure
=======================  ======  ========
cells_added              0       0
cells_removed            0       0
cells_moved              0       0
cells_resized            0       0
nets_rerouted            100     60
setup_slack_ns           >= 0    +0.377
hold_slack_ns            >= 0    +0.0966
=======================  ======  ========

The partial sign-off run on this layout passed frozen (ports, pins, pin
order, outline, placement, base layers, clock tree, and TopVia1 to
TopMetal2), equivalence with the resynthesized patched RTL, the RTL
check, structure, crossings, placement, routing, antennas, slack, clocks,
electrical, constraints and DRC. Its power, IR and LVS items waited for
the patched bench and the slot's own run, which run s09 gave.

7. Not Run
==========

No detailed routing that kept every other wire was tried: the router's
incremental run moved 38 untouched nets, which the goal of 100 allows.
