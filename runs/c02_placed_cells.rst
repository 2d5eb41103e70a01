.. ----------------------------------------------------------------------------
.. c02_placed_cells.rst
.. Top's flop spread and placed cells, releases 1.5 and 1.6
.. ----------------------------------------------------------------------------

=================================================
c02 Top Flop Spread and Placed Cells, 1.5 and 1.6
=================================================

1. Flop Spread of Release 1.5
=============================

Both parts of this run used the check scripts of commit 12dda60, which
are release 1.6's. The own clock-tree check (make check-clock-tree-top)
was run on release 1.5's final top, the metal-only ECO database with its own extraction, with
the shares of Caerleon-ROC Sizes and Margins, section 10.6. It reads at
slow and fast::

    clk_core  slow   2875 flops 2.335 to 2.562, 2 macros, skew 0.310
    FAIL  clock  clk_core  slow        flop_skew         0.227 ns, limit 0.2
    clk_core  fast   2875 flops 0.901 to 1.072, 2 macros, skew 0.188
    PASS  clock  clk_core  fast        flop_skew         0.171 ns, limit 0.2

The top's own flops spread over 0.227 ns at slow and 0.171 ns at fast,
as run r11 read on release 1.4's layout (0.228 and 0.171 ns), which the
ECO kept. The figures 0.310 and 0.188 ns are the skew over the flops and
the coefficient SRAMs, which at slow equals the flat timing check's
clk_core skew over every sink.

2. Placed Cells
===============

The top held 16,059 placed cells in release 1.5 and holds 15,539 in
release 1.6, although release 1.6 adds two clock gates and a second
4-bit index register. The cell-class script of make cell-classes was
run, with the top's setup, on these databases of the build folder:

- release 1.5's final top (the metal-only ECO, whose cells are release
  1.4's, so release 1.4's final top gives the same counts),
- trial t1 of run r11 (the coefficient output gate split and the second
  index register, built by the flow before its clock changes), read from
  its final DEF,
- the release build of run s11 after placement, after the clock trees
  and at the end.

Each report passed its own test that every placed cell is in exactly one
class.

The counts by class
-------------------

The counts by class are listed in the following table.

==========================  ========  ========  ===========  =========  ========
Class                       1.5       t1        1.6 place    1.6 cts    1.6
==========================  ========  ========  ===========  =========  ========
Logic                       5,477     5,507     5,488        5,432      5,432
Flops                       3,555     3,559     3,559        3,559      3,559
Synthesis buffers           899       887       934          910        910
Placement repair buffers    3,727     3,610     3,190        3,386      3,462
Remapped logic              66        24        0            60         60
Clock tree                  1,028     1,019     70           936        936
Hold cells                  399       490       0            108        247
Antenna diodes              25        39        0            0          41
Tie cells                   421       421       421          421        421
Spare cells                 462       462       462          462        462
Other (buf_2 named buf*)    0         4         0            9          9
Placed logic                16,059    16,022    14,124       15,283     15,539
==========================  ========  ========  ===========  =========  ========

Of the placement repair buffers, 77 in release 1.5, 66 in t1 and 29 in
release 1.6 are port buffers that hold repair resized to delay cells.

Cause
-----

The 520 cells fewer are repair, hold and tree cells. Against release 1.5
the release build has 265 fewer placement repair buffers (48 of them port
buffers resized for hold), 152 fewer hold cells and 92 fewer tree cells.
Resynthesis of the folded RTL accounts for 45 fewer logic cells and 11
more synthesis buffers, and the four more flops are the second index
register.

Trial t1, which already has the RTL's new registers, still holds 16,022
cells with the flow of release 1.5. The fall therefore comes with the
flow's clock changes of release 1.6 (run r11): the trees are built on
estimates from the extraction rules, clock nets run on Metal3 to Metal5,
the coefficient SRAM clock pins are delayed to the registers' mean and
the test clock is aligned. They take the spread of the top's own flops
from 0.434 ns (t1) and 0.227 ns (release 1.5) to 0.162 ns at slow, so
hold repair inserts fewer delay cells (490 and 399 against 247) and
resizes fewer port buffers, and the tree needs fewer buffers. In the
release build the repairs after the trees and after routing add 272
placement repair buffers to the 3,190 of placement. The stage databases
of release 1.5's build were not kept, so how its 3,727 split between
placement and the later repairs is not known.

The databases were read from the build folder, which is not committed.
Release 1.5's counts equal the excerpt that its commit 2a9a12d holds.
