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
slot   1: port-A enable of map macro 1 stuck on     Argued below
slot   23: macro term of port A's drain enable of   Argued below
       map macro 0 stuck, so that macro 0 reads
       on every port-A drain read
=====  ===========================================  ==========================

Top 2 changes slot 3's direct saturation flag only when lag 0's sum is
within 128 of a limit. The limit phase of test=allclose brings the
direct lags of slots 0 and 1 to the limits, and keeps those of slots 2
and 3 near zero, so no run brings slot 3's direct lags near a limit. A
phase with every slot's direct lag 0 ending one step from a limit would
catch it. It stays a miss.

Slot 1 and 23 only add port-A reads of a map macro: macro 1 in every
cycle, or macro 0 on every port-A drain read of macro 1. Port A never
writes (its write pin is tied low in roc_slot), and its address register
loads the pass or drain address in every cycle whatever the enable, so
an added read changes no stored word and reads the address that the
unmutated RTL would present. Reads have a fixed latency, and a_capture
loads the macro's output in every cycle. A port-A word is pushed only at
the fixed tag stage after the read that the drain or the pass issued,
and that read is enabled in both designs with the same address, so the
pushed word is the same. The pass already reads port A in consecutive
cycles, so back-to-back reads are the normal case of the capture. Only
the macros' power changes (Caerleon-ROC Functional Specification,
sections 6.1 and 6.3).
