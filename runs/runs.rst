.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

=====================
Caerleon-ROC Run Log
=====================

1. Runs
=======

Each run below was made from the commit named in its record, with eight
threads. Slack figures are at the slow corner (1.08 V, 125 C) with 5% OCV
and the specification's uncertainty. Until the clock tree is built, clocks
are ideal and hold is not repaired, so the hold column shows the unrepaired
figure. A dash means that the stage was not reached. In the sign-off rows,
overflow is the global router's raw overflow and DRC the kit deck's
markers, and the slack is the worst of every mode and corner.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 14 10 9 9 9 9 8 10

   * - Run
     - Level
     - Stage reached
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - both
     - synthesis
     - 8a7b8be
     - -
     - -
     - -
     - -
     - -
     - 351,223 (slot, 8 lags)
   * - r02
     - roc_slot
     - placement
     - 8a7b8be
     - +0.909
     - 0.000
     - -0.588
     - -
     - -
     - 413,061
   * - r03
     - roc_slot
     - placement
     - ff8b73d
     - +0.873
     - 0.000
     - -0.588
     - -
     - -
     - 366,567
   * - r04
     - caerleon_roc
     - placement
     - ff8b73d
     - +0.435
     - 0.000
     - -0.265
     - -
     - -
     - 305,823
   * - s01
     - roc_slot
     - sign-off
     - 59396bd
     - +1.012
     - 0.000
     - +0.100
     - 0
     - 0
     - 393,770
   * - s01
     - caerleon_roc
     - sign-off
     - 59396bd
     - +0.314
     - 0.000
     - +0.115
     - 0
     - 0
     - 368,263
   * - r06
     - both
     - routed
     - eaefee6
     - +0.826, +0.277
     - 0.000
     - +0.071, +0.095
     - 0
     - -
     - 392,014, 366,106
   * - s02
     - roc_slot
     - sign-off
     - 2aef2e3
     - +0.986
     - 0.000
     - +0.091
     - 0
     - 0
     - 392,014
   * - s02
     - caerleon_roc
     - sign-off
     - 2aef2e3
     - +0.408
     - 0.000
     - +0.140
     - 0
     - 0
     - 366,106
   * - s03
     - both
     - release
     - 2aef2e3
     - +0.986, +0.408
     - 0.000
     - +0.091, +0.140
     - 0
     - 0
     - 392,014, 366,106
   * - p01
     - both
     - power analysis
     - 2aef2e3
     - -
     - -
     - -
     - -
     - -
     - -
   * - r07
     - both
     - ECO stage
     - 9231c22
     - +0.986, +0.333
     - 0.000
     - +0.091, +0.116
     - 0
     - -
     - 392,014, 366,860
   * - r08
     - slot
     - final database
     - 417dfd1
     - -
     - -
     - -
     - -
     - -
     - -
   * - p02
     - both
     - power analysis
     - f844e90
     - -
     - -
     - -
     - -
     - -
     - -
   * - s04
     - both
     - sign-off
     - f844e90
     - +0.954, +0.712
     - 0.000
     - +0.091, +0.105
     - 0
     - 0
     - 354,336, 340,695
   * - s05
     - both
     - release
     - 2fb5f17
     - +0.954, +0.712
     - 0.000
     - +0.091, +0.105
     - 0
     - 0
     - 354,336, 340,695
   * - b04
     - both
     - function checks
     - c4cac99
     - -
     - -
     - -
     - -
     - -
     - -
   * - s06
     - both
     - release
     - a66f926
     - +0.954, +0.712
     - 0.000
     - +0.091, +0.105
     - 0
     - 0
     - 354,336, 340,695
   * - e01
     - slot
     - ECO, extracted
     - 73b7d88
     - +0.871
     - 0.000
     - +0.090
     - 0
     - 0
     - 355,468
   * - b05
     - both
     - function checks
     - 4db9045
     - -
     - -
     - -
     - -
     - -
     - -
   * - s07
     - both
     - release, ECO
     - 16103e2
     - +0.871, +0.712
     - 0.000
     - +0.090, +0.105
     - 0
     - 0
     - 355,468, 340,695
   * - r09
     - both
     - compare-timing
     - 9462fc1
     - +0.773, +0.450
     - 0.000
     - +0.089, +0.049
     - 0
     - 0
     - 357,370, 336,530
   * - r10
     - both
     - signoff, spares
     - 0634abf
     - +0.824, +0.609
     - 0.000
     - +0.034, +0.097
     - 0
     - 0
     - 361,158, 347,372
   * - b06
     - both
     - function checks
     - 5d24fe5
     - -
     - -
     - -
     - -
     - -
     - -
   * - s08
     - both
     - release
     - d8f173c
     - +0.824, +0.609
     - 0.000
     - +0.034, +0.097
     - 0
     - 0
     - 361,158, 347,372
   * - e02
     - top
     - metal-only ECO
     - 3f51778
     - +0.377
     - 0.000
     - +0.097
     - -
     - 0
     - 347,372
   * - s09
     - both
     - release
     - 3f51778
     - +0.824, +0.377
     - 0.000
     - +0.034, +0.097
     - 0
     - 0
     - 361,158, 347,372
   * - s10
     - both
     - release
     - 2a9a12d
     - +0.824, +0.377
     - 0.000
     - +0.034, +0.097
     - 0
     - 0
     - 361,158, 347,372
   * - b08
     - caerleon_roc
     - function checks
     - b13ee80
     - -
     - -
     - -
     - -
     - -
     - -
   * - b09
     - both
     - function checks
     - b13ee80
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11
     - top
     - signoff, trial t3
     - e4d9f9e
     - +0.749
     - 0.000
     - +0.028
     - 0
     - -
     - 342,030
   * - s11
     - both
     - release
     - e3f8e15
     - +0.824, +0.749
     - 0.000
     - +0.034, +0.028
     - 0
     - 0
     - 361,158, 342,031
   * - t01
     - both
     - timing at 6.25 ns
     - e3f8e15
     - -0.046, -0.042
     - -0.122, -0.079
     - -
     - -
     - -
     - -
   * - c02
     - top
     - checks on kept databases
     - 12dda60
     - -
     - -
     - -
     - -
     - -
     - -
   * - b10
     - both
     - function checks at 7.142 and 6.25 ns
     - 25256df
     - -
     - -
     - -
     - -
     - -
     - -
   * - s12
     - both
     - signoff, main
     - dd946fa
     - +0.824, +0.749
     - 0.000
     - +0.034, +0.028
     - 0
     - 0
     - 361,158, 342,031
   * - r12
     - both
     - sign-off groups, relaid with the mended resets
     - e06434d
     - +0.862, +0.191
     - 0.000
     - +0.071, +0.077
     - 0
     - -
     - 364,976, 344,593
   * - b11
     - top
     - function checks
     - 93990e0
     - -
     - -
     - -
     - -
     - -
     - -
   * - s13
     - both
     - signoff, stopped in the own checks
     - a24dd51
     - +0.862, +0.191
     - 0.000
     - +0.071, +0.077
     - 0
     - 0
     - 364,976, 344,593
   * - s14
     - both
     - signoff, stopped in the flow
     - a53e83f
     - -
     - -
     - -
     - -
     - -
     - -
   * - s15
     - both
     - signoff, main
     - 93990e0
     - +0.862, +0.191
     - 0.000
     - +0.071, +0.077
     - 0
     - 0
     - 364,976, 344,593
   * - s16
     - both
     - trial, stopped in the own checks
     - be6367e
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13
     - top
     - trials, ECO stage with clock balance
     - 6855f8e
     - +0.617
     - 0.000
     - +0.041
     - -
     - -
     - -
   * - s17
     - both
     - signoff, main
     - 6855f8e
     - +0.862, +0.640
     - 0.000
     - +0.071, +0.040
     - 0
     - 0
     - 364,976, 338,870
   * - s18
     - both
     - signoff, main
     - 0a6f1c9
     - +0.862, +0.640
     - 0.000
     - +0.071, +0.040
     - 0
     - 0
     - 364,976, 338,870

The r06, s03, r07, s04, s05, s06, s07, r09, r10, s08, s09, s10, s11, t01, s12, r12, s13, s15, s17 and s18 rows give the
slot's figure and then the top's, the r06 row from the layout flow's own reports and the r07
row from the sign-off's timing group alone. The s07 row gives the ECO
levels. Run r07 was made on the working tree
over the commit named. Runs p01 and p02 broke down the power of the s03
and s04 layouts on four threads and timed nothing, and run r08 counted the
cells of trial slots at other lag counts, so their columns hold dashes.
Run b04 ran the sign-off's function checks and the own testbench targets
on the RTL alone, and run b05 the same on the ECO's patched RTL. The e01
row gives the slot's sign-off figures on the ECO layout, from partial
runs of its ECO configuration. The r09 row gives the whole sign-off of
both levels built with the sign-off's Liberty and without spares, and
the r10 row the same with the spares. The e02 row gives the release 1.5
ECO top from a partial run of its configuration on the working tree of
commit 3f51778 (the incremental global route gives no overflow figure),
and the s09
and s10 rows the slot and that ECO top. Runs b08 and b09 ran the sign-off's function
checks on the working tree over commit b13ee80, with five threads. The
r11 row gives trial t3 of the top, with release 1.4's slot, from the
sign-off's logic, timing and layout groups without the decks. The t01
row gives the release layouts timed with clk_core at 6.25 ns, an
analysis that signs off nothing. The r12 row gives the second build of
the mended RTL in the working tree, from the sign-off's crossings,
electrical, slack, clocks, structure and equiv checks. Run b11 ran its
tests on the previous and the mended RTL and on release 1.6's rebuilt
layout. Runs s13 and s14 were stopped, s13 after both sign-offs had
passed and s14 in its flow, each for a fix that run s15 carries. Run s16
rebuilt the top alone with a smaller mend in the build of run s15 and was
stopped in the own checks. The r13 row gives the ECO stage's repaired
state of the top synthesized at high effort, from the flow's own report,
whose trials of the clock balance ran on run s16's layout and that top.
Run s17 signed off main with both, from a clean checkout. Run s18 signed
off main again with the testbench's core reset check of the per-slot
registers and its planted fault, on the same build files and with the
same final DEFs.

The top's clock figures of run r11's trial builds and of the release
build are listed in the following table, at slow and fast: the spread of
the top's own flops against their 0.2 ns share, and the test_clk skew over
every sink against 0.35 ns, from the clock-tree check. Run r11 gives each
build's change.

.. list-table:: Clock figures of the top's builds
   :header-rows: 1
   :widths: 12 44 22 22

   * - Build
     - Flow
     - Top flops (ns)
     - test_clk (ns)
   * - s10
     - release 1.5, one store gate of each kind
     - 0.227, 0.171
     - 0.380, 0.188
   * - t1
     - output gate split
     - 0.434, 0.230
     - 0.509, 0.245
   * - t2, x2
     - both store gates split
     - 0.362, 0.118
     - 0.559, 0.196
   * - x1, x3, x5, x6, x7, x9
     - clock nets on Metal3 to Metal5
     - 0.282, 0.134
     - 0.438, 0.188
   * - x4
     - x1 with a 0.1 ns skew aim
     - 0.308, 0.132
     - 0.373, 0.132
   * - x8
     - clock nets on Metal4 and Metal5
     - 0.357, 0.120
     - 0.527, 0.179
   * - x10
     - estimates by the extraction rules in the tree step
     - 0.205, 0.149
     - 0.441, 0.219
   * - x11
     - and in the routing step
     - 0.211, 0.157
     - 0.435, 0.205
   * - t3, x14, s11
     - and the test clock aligned across domains (release flow)
     - 0.162, 0.119
     - 0.251, 0.138
   * - x15
     - release flow at a placement density of 0.68
     - 0.164, 0.097
     - 0.244, 0.131
   * - x16
     - release flow on the placer's second draw
     - 0.173, 0.129
     - 0.225, 0.129
   * - x13
     - t3 with a 0.15 ns skew aim, not taken
     - 0.308, 0.225
     - 0.316, 0.225

The RTL was frozen at commit 8478783 for runs r03 to s01. The slot reset
change of commit f488088, whose reason is the reset-tree finding of run
r06, was the one RTL change of release 1.0, and runs r06 and s02 use it.
The register clock gating of release 1.1 (commits 417dfd1 and ab9f2c8),
whose reason is the power breakdown of run p01, is used by runs r08, p02
and s04.

2. Records
==========

The record of each run that decided something is listed below.

.. list-table:: Run records
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Record
     - Decision
   * - r01, r02
     - r02_direct_lags.rst
     - DIRECT_LAGS set to 4
   * - r03, r04
     - r04_first_placement.rst
     - Outlines of both levels, first placed timing
   * - b01
     - b01_testbench.rst
     - Slot outputs masked while the slot is in reset; first mutant figures
   * - b02
     - b02_testbench.rst
     - Tests added for mutant survivors; both levels pass the bars
   * - r05
     - r05_trees_and_routing.rst
     - Reset tree held fixed, slot port strip, input diodes
   * - s01
     - s01_signoff.rst
     - Both levels signed off
   * - c01
     - c01_check_failures.rst
     - Every own check seen to fail on a planted fault
   * - r06
     - r06_slot_reset_and_ties.rst
     - Every slot flop on the slot reset tree, loops rerouted, a tie cell
       for each tied SRAM pin
   * - b03
     - b03_testbench.rst
     - Tests for three survivors, slot bench, test-mode step
   * - s02
     - s02_signoff.rst
     - Both levels signed off again after the reset change
   * - s03
     - s03_release.rst
     - Release 1.0: both levels rebuilt from a clean checkout, signed off
       and passed at the release bars
   * - p01
     - p01_power_breakdown.rst
     - Workload power by group and register enable duty of release 1.0.
       Gating every group with a duty below 0.5 is estimated to take the
       slot from 29.26 to 15.05 mW and the top from 139.07 to 66.49 mW
   * - r07
     - r07_eco_stage.rst
     - ECO stage on each corner's extraction after routing, cut
       resistances as the sign-off's, routed repair of the top removed
   * - p02
     - p02_gated_power.rst
     - Workload power after register clock gating: 14.39 mW a slot and
       64.77 mW for the block, the p01 target met
   * - r08
     - r08_direct_lags_gated.rst
     - Five direct lags would come nearest 16,000 cells a slot; four kept
   * - s04
     - s04_signoff.rst
     - Both levels signed off with register clock gating, ECO stage and
       refitted outlines
   * - s05
     - s05_release.rst
     - Release 1.1: both levels rebuilt from a clean checkout, signed off
       and passed at the release bars
   * - b04
     - b04_survivor_tests.rst
     - Tests for the mutant survivors of two draws, a long run, a slot bench
       check target and a proof that no close follows a direct-lag step
   * - s06
     - s06_release.rst
     - Release 1.2: the stronger testbench on the layouts of release 1.1,
       rebuilt from a clean checkout, signed off and passed at the release
       bars
   * - e01
     - e01_saturation_eco.rst
     - Saturation-flag ECO on the release 1.2 slot: 41 cells joined to the
       frozen adders' selects, leaf drivers for the held flags, the top's
       layout kept
   * - b05
     - b05_saturation_bench.rst
     - Testbench phases for header bit 31 and their planted faults; the
       slot's own testbench back above the mutant bar with exact sums
   * - s07
     - s07_release.rst
     - Release 1.3: release 1.2 and the saturation-flag ECO rebuilt from a
       clean checkout, both ECO levels signed off and passed at the
       release bars, release 1.2's configurations passed again
   * - r09
     - r09_timing_views.rst
     - Every timing step of the flow on the sign-off's Liberty, the final
       extraction as the sign-off's, the constraints read after the
       parasitics; flow and sign-off agree within 20 ps, and run e01's
       0.36 ns gap explained
   * - r10
     - r10_spare_cells.rst
     - Spare groups at both levels, 16 and 22, within 140.3 um of every
       row site, held by the floorplan check
   * - s08
     - s08_release.rst
     - Release 1.4: both levels rebuilt from a clean checkout with the
       flag in the RTL and the spares, signed off and passed at the
       release bars
   * - b06
     - b06_second_draw.rst
     - Second mutant draw on the folded RTL above both bars at both levels;
       one survivor, in slot 3's direct flag, listed as a miss
   * - b07
     - b07_eco_bench.rst
     - Release 1.5's testbench, model and faults as patches: the Q sign,
       the ID value and the ID reads around every reset, seven new planted
       faults, and the ECO draw's survivors answered
   * - e02
     - e02_flight_eco.rst
     - Release 1.5's metal-only ECO on release 1.4's top: base compared
       with its record, ID select found by function, eight spares, 60 nets
       rerouted, Metal1 to Metal5 and Via1 to Via4 changed
   * - s09
     - s09_release.rst
     - Release 1.5: release 1.4 rebuilt and compared with its record, the
       ECO, the slot and the ECO top signed off and passed at the release
       bars
   * - s10
     - s10_release.rst
     - Release 1.5 final: run s09 repeated on the testbench patch that
       catches the second draw's survivor 2; the same layouts, signed off
       and passed at the release bars
   * - r11
     - r11_clock_gates.rst
     - Both store gates split by SRAM, estimates by the extraction rules,
       clock nets on Metal3 to Metal5 and the test clock aligned across
       domains; the top's flops within 0.2 ns and test_clk within 0.35 ns
   * - s11
     - s11_release.rst
     - Release 1.6: revision 3 rebuilt from a clean checkout, the slot
       byte for byte release 1.4's, both levels signed off and passed at
       the release bars, the top's clock targets met
   * - t01
     - t01_scope_160.rst
     - The release layouts at 160 MHz: no path needs an RTL cut; the map
       and store reads, the NCO increment and the read response miss by
       up to 46 ps and can be closed in the layout
   * - b08
     - b08_fold_bench.rst
     - Release 1.5's testbench and model folded for revision 3, differing
       from release 1.4's with the patches only in the ID and the vector
       paths; every ECO fault moved to the base, ID bit 0 replaced by two
       revision faults, 26 of 26 caught
   * - b09
     - b09_revision3_mutants.rst
     - Mutant draw and coverage of revision 3's top, and the slot's
       checked again
   * - c02
     - c02_placed_cells.rst
     - Release 1.5's own-flop spread is 0.227 ns, not 0.310; the top's
       520 fewer placed cells in release 1.6 are repair, hold and tree
       cells that the flow's clock changes saved
   * - s12
     - s12_signoff.rst
     - Main with the corrected testbench signed off from a clean checkout
       at both levels, its bench and planted faults passing at 6.25 ns,
       the final DEFs those of run s11
   * - b10
     - b10_bench_any_period.rst
     - Testbench at any clk_core period: full reset sweeps, a drain model
       in place of the map-side limit, the workload held under 100,000
       core cycles, nine planted faults; every run and fault passes at
       7.142 and 6.25 ns
   * - r12
     - r12_reset_mend_layout.rst
     - Both levels laid out again with the mended resets: the sample
       front's core reset copy, the synchronizers held by test_mode, the
       coefficient SRAM pins at clk_core edges; slew repair made to see
       the scan_en and test_mode nets
   * - b11
     - b11_reset_mend_tests.rst
     - Tests of the three mended faults, each failing on release 1.6 and
       passing on main; the new mutant survivor caught by equal
       RESTART_MAX in every slot
   * - s15
     - s15_signoff.rst
     - Main with the mended resets signed off from a clean checkout at
       both levels, with the 6.25 ns bench and faults; every own check
       passes but the top's starting utilization, 0.01 points over
   * - s16
     - s16_signoff.rst
     - A smaller mend brings the top's start into the utilization window
       but spreads its own flops over 0.279 ns; main keeps run s15's
       layouts
   * - r13
     - r13_clock_balance.rst
     - The top at high synthesis effort starts at 53.9%; the ECO stage
       balances the top's own clk_core registers on its extraction, 0.279
       to 0.150 ns on run s16's layout
   * - s17
     - s17_signoff.rst
     - Main with the top at high synthesis effort and the clock balance
       signed off from a clean checkout at both levels, with the 6.25 ns
       bench and faults; every own check passes, and a CI dry run passes
       all 8 steps
   * - s18
     - s18_signoff.rst
     - Main signed off again with test=resets ending in a core reset that
       every per-slot register must follow, and the planted fault of a
       RESTART_MAX kept through it, caught at both periods
