.. ----------------------------------------------------------------------------
.. r08_direct_lags_gated.rst
.. Slot size against DIRECT_LAGS after clock gating
.. ----------------------------------------------------------------------------

==============================================
r08 Direct Lag Count of the Gated Slot
==============================================

1. Cause
========

The specification plans about 16,000 cells a slot and accepts 4 to 12
direct lags after trial synthesis. Run r02 chose four lags, which came
nearest at 20,558 placed cells. The register clock gates of commit
417dfd1 remove most hold multiplexers, so the slot was synthesized and
laid out again at other lag counts to find which now comes nearest.

2. Runs
=======

Each trial is a clone of commit 417dfd1 with only the default of
DIRECT_LAGS changed, built on four threads with the slot flow of that
commit from synthesis to the final database. Placed cells count every
instance of the final DEF except fill cells, which is how the sign-off
counts them. The slot at four lags is the layout of the slot sign-off
run on commit 3fa986a, whose flow adds the ECO stage and the map
macros' clock buffers. The results are listed in the following table.

===========  =================  =====  ============  ===================
DIRECT_LAGS  Synthesized cells  Flops  Placed cells  From 16,000
===========  =================  =====  ============  ===================
4            12,124             3,727  15,801        -199
5            12,380             3,860  16,106        +106
6            12,658             3,990  16,669        +669
8            13,078             4,250  17,055        +1,055
12           14,001             4,773  not laid out  -
===========  =================  =====  ============  ===================

Each lag now costs about 270 synthesized and about 300 to 560 placed
cells, against 526 and 590 before gating, since its held copies no
longer carry hold multiplexers.

3. Result
=========

Five direct lags would come nearest the specification's 16,000 cells a
slot, 106 cells over it, against 199 under it with four. DIRECT_LAGS
stays at 4 in release 1.1. A change of the lag count changes the record
length and the reference vectors, so it belongs to a release of its own
with the bench's vectors generated again.

4. Not run
==========

The trials at five, six and eight lags were not signed off, and no
testbench ran on them. Twelve lags were synthesized only.
