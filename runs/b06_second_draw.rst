.. ----------------------------------------------------------------------------
.. b06_second_draw.rst
.. Second mutant draw on the folded RTL
.. ----------------------------------------------------------------------------

==========================================
b06 Second Mutant Draw on the Folded RTL
==========================================

1. Run
======

The sign-off's mutant check ran once with ``--seed 2`` on each level of
release 1.4's RTL and testbench (commit 5d24fe5, each into a folder of
its own, seven cores each), as a review beside the default draw that
binds at a release. The slot's figures count the slot bench, as in CI.
The results are listed in the following table.

==================  ======================  ======================
Level               All mutants             Control mutants
==================  ======================  ======================
roc_slot            28 of 30 (93.3%)        20 of 20 (100%)
caerleon_roc        26 of 30 (86.7%)        18 of 20 (90%)
==================  ======================  ======================

Both levels are above the bars of 85% and 70%.

2. Survivors
============

The survivors are listed in the following table. Five of the top's are
the survivors of release 1.1's second draw that run b04 answered, under
new numbers. The testbench is locked for release 1.4, so a survivor that
needs a new test is listed here as a miss.

=====  ===========================================  ==========================
Draw   Mutant                                       Outcome
=====  ===========================================  ==========================
top    15: second stage of the sample request       Argued in run b04 (draw
       synchronizer inverted                        2, top 14)
top    20: bit 13 of the upper half of OVERRUNS     Argued in run b04
       stuck at 0
top    25: test-mode bypass of slot 0's reset       Argued in run b04
       synchronizer stuck off
top    96: out_valid of the sample crossing never   Argued in run b04 (draw
       reset                                        1, top 5)
top    104: the root gate of slot 1 kept open       Argued in run b04
       after a stop
top    2: bit 7 of the direct accumulator's base    Miss, not argued
       inverted in slot 3's saturation logic
slot   1: port-A enable of map macro 1 stuck on     Miss, not argued
slot   23: drain term of port A's enable of map     Miss, not argued
       macro 0 stuck off
=====  ===========================================  ==========================

Top 2 changes slot 3's direct saturation flag only when lag 0's sum is
within 128 of a limit. The limit phase of test=allclose brings the
direct lags of slots 0 and 1 to the limits, and keeps those of slots 2
and 3 near zero, so no run brings slot 3's direct lags near a limit. A
phase with every slot's direct lag 0 ending one step from a limit would
catch it. Slot 1 adds port-A reads of macro 1 in every cycle, and slot
23 takes away the port-A enable of macro 0's drain reads. Neither has
been traced to a case in which a record differs, nor shown to be
harmless, and both remain open.
