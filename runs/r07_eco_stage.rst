.. ----------------------------------------------------------------------------
.. r07_eco_stage.rst
.. ECO stage on each corner's extraction after routing
.. ----------------------------------------------------------------------------

==============================================
r07 ECO Stage on Each Corner's Extraction
==============================================

1. Stage
========

Each level now has a stage between routing and finishing that reads
7_route.odb and writes 7_eco.odb, 7_eco.def, 7_eco.log and the slack of
every func-mode endpoint (7_eco.slacks.tsv). It extracts the routed layout as the
sign-off does, reads each corner's parasitics into its own scenes, and
makes the last slew, capacitance, setup and hold repairs on them. The
finishing step reads 7_eco.odb. A round repairs, legalizes the new and
resized cells with every other cell locked, removes the wires of each net
whose pins changed or moved, routes globally and in detail, adds antenna
diodes, routes the wiring loops again and extracts once more. Rounds run
while some slack falls short of its margin or a limit is broken, three at
most, and a round that does not improve the state is taken back whole.
Setup aims at 0.01 ns and hold at 0.03 ns, for the reasons of section 3.
When nothing falls short, the stage writes the routed database unchanged.

The routed repair of the top's routing step, which aimed 0.3 ns above
zero on the nominal extraction, is removed (section 5). Every figure
below comes from this run, made with eight threads on the working tree
over commit 9231c22 with the files of this change. The layouts were made
from the release 1.0 databases.

2. Extraction as the sign-off's
===============================

The sign-off extracts with the kit's rules and the technology LEF's cut
resistances (20 ohms for Via1 to Via4), and scales the capacitance by 1.12
and 0.88 for the slow and fast corners. The flow used the same rules and
scales, but the platform's wire values, which every layout step reads,
write a tenth of each cut resistance into the database, and the flow's
extraction took them from there. The extraction now sets the LEF's values
back first, in flow/lib/kit.tcl. The parasitics of the release top are
compared with the sign-off's in the following table, net by net.

===================================  ==============  ==============
Flow against sign-off (1.0 top)      Cuts at 2 ohm   Cuts as LEF
===================================  ==============  ==============
Resistance, sum over all nets        0.303           0.995
Resistance, median net               0.181           0.995
Capacitance, sum over all nets       1.017           1.017
Capacitance, nets under 2 fF         1.182           1.182
Capacitance, nets over 50 fF         1.005           1.005
===================================  ==============  ==============

The flow's extractor reads slightly more capacitance than the sign-off's
on small nets. The cut resistances also raised the slot's own clk_core
insertion, which the slot's views carry to the top, as the next table
shows.

=======================  ===================  ===================
Slot insertion (ns)      1.0                  r07
=======================  ===================  ===================
Slow                     0.873 to 1.042       0.918 to 1.092
Fast                     0.359 to 0.431       0.406 to 0.488
=======================  ===================  ===================

The slot's views were therefore rebuilt by make abstract-slot before the
top's runs. Its layout is unchanged, and so is its LEF.

The timer was checked on the same parasitics. Read with the sign-off's own
SPEF files of the release top, the flow's timing was 0.098 ns worse on
average than the sign-off's at the ten worst setup endpoints. With the
cell Liberty that the sign-off reads (the flow platform's, revision
0.1.3), in place of the kit's revision 0.1.4 that the flow reads, both
agree within 1 ps at every one of those endpoints. The flow's Liberty is
unchanged here.

3. Correlation at the top
=========================

The slacks of the ten worst sign-off endpoints of the top in func mode
are listed below for the release layout. The sign-off column is the
release sign-off. The routing column is the routing step's nominal
extraction (scripts/route_slacks.tcl), which its routed repair read as
+0.725 ns. The ECO column is the new stage's extraction of the same
routed database.

=======================================  ========  ========  ========
Setup, slow (ns)                         Sign-off  Routing   ECO
=======================================  ========  ========  ========
u_regs.rsp_rdata[3]$_DFFE_PP_/D          0.408     0.722     0.258
u_regs.rsp_rdata[13]$_DFFE_PP_/D         0.473     0.758     0.313
u_regs.rsp_rdata[10]$_DFFE_PP_/D         0.556     0.832     0.394
u_regs.rsp_rdata[15]$_DFFE_PP_/D         0.738     1.000     0.583
u_regs.rsp_rdata[1]$_DFFE_PP_/D          0.763     1.059     0.643
u_regs.rsp_rdata[7]$_DFFE_PP_/D          0.804     1.054     0.646
u_regs.rsp_rdata[6]$_DFFE_PP_/D          0.938     1.170     0.805
u_regs.rsp_rdata[11]$_DFFE_PP_/D         0.943     1.202     0.795
u_regs.rsp_rdata[2]$_DFFE_PP_/D          1.017     1.276     0.892
u_coef_store.read_capture[66]$_DFF_P_/D  1.030     1.018     1.016
=======================================  ========  ========  ========

The same comparison for hold at both corners follows.

=========================================  ========  ========  ========
Hold, slow (ns)                            Sign-off  Routing   ECO
=========================================  ========  ========  ========
u_drain_arb.buffer[613]$_DFFE_PP_/SCD      0.389     0.370     0.368
u_drain_arb.buffer[674]$_DFFE_PP_/SCD      0.407     0.384     0.383
u_drain_arb.buffer[688]$_DFFE_PP_/SCD      0.413     0.389     0.390
u_drain_arb.skid_word[0]$_DFFE_PP_/SCD     0.413     0.387     0.388
u_drain_arb.buffer[696]$_DFFE_PP_/SCD      0.420     0.398     0.399
u_drain_arb.res_tlast$_DFFE_PP0P_/SCD      0.428     0.403     0.406
u_drain_arb.granted$_DFFE_PP0P_/SCD        0.430     0.403     0.404
u_drain_arb.in_word[31]$_DFF_P_/SCD        0.432     0.418     0.410
u_coef_store.read_tag[9]$_DFF_PP0_/SCD     0.439     0.417     0.422
u_regs.coef_write_slot[0]$_DFFE_PP0P_/SCD  0.446     0.428     0.429
=========================================  ========  ========  ========

===========================================================  ========  ========  ========
Hold, fast (ns)                                              Sign-off  Routing   ECO
===========================================================  ========  ========  ========
u_coef_store.read_tag[9]$_DFF_PP0_/SCD                       0.142     0.134     0.130
u_drain_arb.in_word[31]$_DFF_P_/SCD                          0.142     0.137     0.129
u_drain_arb.buffer[613]$_DFFE_PP_/SCD                        0.146     0.129     0.132
u_clk_rst.g_slot[3].u_run.wait_count[0]$_DFFE_PP0P_/SCD      0.146     0.140     0.131
u_coef0.u_macro/A_DIN[19]                                    0.146     0.170     0.138
u_drain_arb.buffer[925]$_DFFE_PP_/SCD                        0.147     0.147     0.134
u_regs.coef_write_slot[0]$_DFFE_PP0P_/SCD                    0.150     0.143     0.141
u_drain_arb.buffer[674]$_DFFE_PP_/SCD                        0.151     0.133     0.135
u_regs.g_slot[0].u_slot_regs.restart_max[3]$_DFFE_PP0P_/SCD  0.151     0.157     0.143
u_drain_arb.buffer[396]$_DFFE_PP_/SCD                        0.151     0.145     0.139
===========================================================  ========  ========  ========

The differences from the sign-off, flow minus sign-off over the ten
endpoints of each table, are summarized below. The top built with the
new stage (section 4) is in the last column, against its own sign-off
timing run.

=====================  ======================  ======================  ======================
Flow minus sign-off    1.0, routing            1.0, ECO                r07 top, ECO
=====================  ======================  ======================  ======================
Setup, slow (ns)       +0.242 (-0.013/+0.314)  -0.132 (-0.162/-0.014)  -0.139 (-0.209/-0.013)
Hold, slow (ns)        -0.022 (-0.027/-0.014)  -0.022 (-0.026/-0.016)  -0.020 (-0.024/-0.015)
Hold, fast (ns)        -0.004 (-0.017/+0.024)  -0.012 (-0.016/-0.008)  -0.011 (-0.016/-0.002)
=====================  ======================  ======================  ======================

Each cell gives the mean, and in parentheses the least and the largest
difference. The nominal extraction read setup up to 0.31 ns better than
the sign-off, which the aim of 0.3 ns covered, and its worst hold at slow
(0.226 ns on u_coef1.u_macro/A_DIN[19]) 0.26 ns worse. The ECO's
extraction is never better than the sign-off at these endpoints. Most of
its setup shortfall (0.10 ns) is the Liberty of section 2. On the same
timing views its parasitics read setup at most 7 ps better than the
sign-off's own SPEF files at any endpoint with under 2 ns of slack, and
hold at most 32 ps better where hold slack was under 0.5 ns (11 ps under
0.3 ns). The margins of 0.01 ns and 0.03 ns cover that. At the slot the
ECO's extraction read setup 0.046 ns, hold at slow 0.039 ns and hold at
fast 0.018 ns worse than the sign-off, on average over its own ten worst
endpoints of each kind.

The gated top of release 1.1 was compared the same way, its ECO stage's
last extraction (build/caerleon_roc/7_eco.slacks.tsv) against the
sign-off timing of the closure run s04, with scripts/compare_slacks.py.
The differences are listed in the following table.

=====================  ======================
Flow minus sign-off    1.1 top (s04), ECO
=====================  ======================
Setup, slow (ns)       -0.126 (-0.226/-0.018)
Hold, slow (ns)        -0.053 (-0.062/-0.027)
Hold, fast (ns)        -0.026 (-0.033/-0.014)
=====================  ======================

The flow read the worst setup at +0.509 ns where the sign-off reads
+0.712 ns, and the worst fast hold at +0.072 ns where the sign-off reads
+0.105 ns, so the stage stays on the safe side of the sign-off on the
gated top too. In that build the stage added 157 cells, resized 32 and
routed 956 nets again in two rounds, from a routed setup of -0.094 ns.

4. Runs and changes
===================

The slot stage found nothing to repair, and its finished layout is the
release layout (same DEF). The top was routed again by the new routing
step from the release clock-tree database, against the rebuilt slot
views, and its stage also found nothing to repair. The figures at each
stage are listed in the following table.

=============================  ================  ================
Stage (worst over scenes, ns)  roc_slot          caerleon_roc
=============================  ================  ================
Global route, repaired         +0.215 / +0.102   +0.652 / +0.101
ECO, extracted on entry        +0.825 / +0.071   +0.169 / +0.089
ECO, after its rounds          +0.825 / +0.071   +0.169 / +0.089
Sign-off timing                +0.986 / +0.091   +0.333 / +0.116
Cells added or resized         0                 0
Nets routed again              0                 0
=============================  ================  ================

Each pair is setup at slow and the worst hold, over both modes but for
the global-route row, which is func mode alone. The top's stage log
gives::

  [INFO FLW-0060] routed: setup 0.169 ns, hold 0.089 ns, 0 pins over limits
  [INFO FLW-0063] stage: 0 cells added, 0 removed, 0 resized, 0 nets routed again

The top lost 0.075 ns of setup and 0.024 ns of hold at sign-off against
release 1.0 (+0.408, +0.140). With the rebuilt slot views the routing
step's repair at global route inserted 296 hold buffers instead of 249,
and the top has 56 cells more (cell area 366,860 um2 against 366,106).
The clock tree was not built again against the new views.

To see the rounds work, the top's stage ran three times more from the
same routed database with a larger margin, each in a copy of the script
writing to its own folder. The results are given in the next table.

=========================  ================  ================  ================
Margin raised to           Setup, 0.45 ns    Setup, 1.0 ns     Hold, 0.12 ns
=========================  ================  ================  ================
Rounds kept, taken back    1, 0              2, 1              1, 0
Cells resized              7                 27                0
Cells added                0                 0                 25
Nets routed again          16                58                83
Setup, flow (ns)           +0.169, +0.485    +0.169, +0.849    +0.169, +0.169
Hold, flow (ns)            +0.089, +0.087    +0.089, +0.087    +0.089, +0.120
Setup, sign-off (ns)       +0.333, +0.641    not run           not run
Wall time (s)              10.7              17.1              10.7
=========================  ================  ================  ================

Each slack pair is before and after the stage. The third round at 1.0 ns
resized nothing and was taken back. At 0.45 ns the sign-off's timing,
routing, antenna and placement groups passed on the finished layout
(11 of 11), with cell area 366,870 um2. The flow's and the sign-off's
slacks there differ as in section 3. In the databases of the 1.0 ns and
the hold runs, the router's check found no violation and no wiring or
antenna fault.

5. Routing step
===============

The routed repair read the release top at +0.725 ns and the new top at
+0.646 ns, both above its aim, so it changed nothing. The new top routed
with and without it gave the same DEF, byte for byte. Since its nominal
extraction reads setup up to 0.31 ns better than the sign-off, a repair
there without the aim would leave setup to the new stage, so it is
removed, and the top's route.tcl is otherwise unchanged.

6. Wiring loops
===============

Each loop that the release 1.0 top kept reaches one pin twice. The Metal2
trunk of _00452_ runs over the output bar of _11449_, so its Via1 and the
Via1 that ends the Metal1 branch to _11450_/A both land on that bar. On
net4458 a Metal1 piece joins two fingers of a sg13g2_buf_16 output that
the cell already joins. The channel between the slot rows is routed on a
0.415 um lattice, because global routing on the 0.48 um tracks fails with
803 nets across 666 tracks. The Metal4 wire of coef_data[108] therefore
lands 0.08 um off the centre of slot 3's pin and overlaps it by 0.12 x
0.10 um, under the minimum width. The router reports that rectangle when
the loop is opened, and its cure enters the pin again 0.4 um lower.
Rerouting with other seeds or off-track spreading kept the Metal1 and
Metal4 loops, and a restriction of the pin access to Metal1 removed only
the Metal1 ones.

A net that loops again after its first reroute is now routed without the
loop's layer, on the layers on the larger side of it, so its pins there
are entered by vias (flow/lib/wiring.tcl). Route and finish were repeated
from the clock-tree database of the release 1.0 top on four threads, as
the following table shows. The new route gave the same DEF in two runs.

=================================  ==================  ==================
Figure (release 1.0 top)           s03                 Rerouted
=================================  ==================  ==================
Loops after route, after finish    3, 2                0, 0
DRC markers, antennas, opens       0, 0, 0             0, 0, 0
Vias, wire (um)                    167,231, 2,219,727  167,251, 2,219,745
Setup, hold at clk_core (ns)       0.277, 0.095        0.277, 0.095
=================================  ==================  ==================

The gated top of release 1.1 (runs s04 and s05) had no loop after its
first detailed route, and none after the ECO stage or the finishing step.
An earlier build of it, with a 185 um spine, had five loop nets after the
first detailed route. Four were gone after one reroute and the fifth
after a reroute without its loop's layer.

7. Run times
============

The wall times of the steps, on eight threads with other work on the
machine, are listed below.

==============================================  ============
Step                                            Wall (s)
==============================================  ============
Top routing step                                32.4
Top routing step, routed repair kept            32.6
Slot ECO stage, no round                        6.1 to 8.2
Top ECO stage, no round                         6.8 to 11.2
Slot finishing and views                        10.0 to 13.0
Sign-off timing group, top                      95 to 101
==============================================  ============

8. Comparison script
====================

scripts/compare_slacks.py joins the slack file of the stage with the
sign-off's timing folder of one mode and prints the tables of section 3.
It fails on a file that is missing, cut short or unreadable, and on an
endpoint that the flow does not time. Both faults below were planted in
copies and each ended with exit status 1::

  FAIL  compare_slacks  build/corr/bad/func/slow_1p08V_125C/sta.tsv: no end line, the file is cut short
  FAIL  compare_slacks  setup, slow: the flow has no slack at u_regs.rsp_rdata[10]$_DFFE_PP_/D

9. Not run or left open
=======================

- No whole sign-off ran, and neither DRC nor LVS ran on the new top. Of
  the own checks only check-flat-timing ran on the new layouts, and
  it passed (42 PASS lines).
- The flow's cell Liberty differs from the sign-off's (section 2). It
  makes the flow pessimistic at the worst endpoints but is not aligned
  here, since synthesis and every layout step read it.
- The hand-off views and their checks were not rebuilt.
