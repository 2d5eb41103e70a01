.. ----------------------------------------------------------------------------
.. b11_reset_mend_tests.rst
.. Tests of the mended resets, before and after the mend
.. ----------------------------------------------------------------------------

=========================================
b11 Tests of the Mended Resets
=========================================

1. Tests
========

Each fault of the top's RTL mended in commit ae7d2ce has a test, written
from the specification, that fails on the previous RTL or layout and
passes on the mended one. The RTL runs used the working tree of commit
a6809e2 with the previous RTL (commit b5d103a) in one copy and the mended
RTL in another.

2. Core Reset with clk_adc Stopped
==================================

test=frontoff now ends with four cases. clk_adc stops just after the edge
that leaves the next decimated sample 1, 2, 3 or 4 edges ahead, rst_core_n
is pulsed low for 300 ns 1 us later, clk_adc restarts 1 us after the
release and stops after 30 rising edges, and EPOCH_NUM and SAMPLE_IDX are
read. The bench works out sample 0 from the rule of the Functional
Specification, section 8.1, with core edge 2 taken from the clk_core
period. On the previous RTL the run fails at one and two edges ahead::

    rst_core_n with clk_adc stopped, next sample at restart edge 1: EPOCH_NUM 0 SAMPLE_IDX 2, expected 0 and 1 (sample 0 due at restart edge 11)
    rst_core_n with clk_adc stopped, next sample at restart edge 2: EPOCH_NUM 0 SAMPLE_IDX 2, expected 0 and 1 (sample 0 due at restart edge 12)

On the mended RTL all twelve runs pass at 7.142 ns and at 6.25 ns. The
planted fault fault_front_copy_adc_reset_only, the copy cleared by
rst_adc_n alone again, fails test=frontoff.

3. Coefficient SRAMs through a Core Reset
=========================================

check-coef-reset runs tests/coef_reset_tb.sv on the RTL. With EPOCH_LEN 16
and samples flowing, it writes entry 0 of every slot and then makes
rst_core_n fall eight times between clk_core edges: inside four
coefficient writes, between the port registers' load and the SRAM's write
edge (0.15 to 0.90 of a cycle), and after reads 0, 7, 16 and 31 of an
epoch fetch. Every input of both macros must change only in the time step
of its clock's rising edge, and all 512 stored words must equal the
snapshot before the reset, the cut write's word old or new. On the
previous RTL all eight cases fail, for example::

    FAIL  coef-reset  rst_core_n 0.15 cycles into the write of slot 0 word 3: 6 pin changes between clock edges, first u_coef0 A_MEN changed at 24351.720 ns, 1.071 ns after its clock edge
    FAIL  coef-reset  summary: 8 faults

On the mended RTL it prints ``PASS  coef-reset  summary: 8 core resets,
SRAM pins and words kept``. check-coef-reset-bad puts the asynchronous
clears back in roc_coef_store.sv and roc_regs.sv and passes only on those
FAIL lines. The word comparison was seen to fail once, in a scratch copy
with the cut write's allowance removed (one changed word for each write
case), since in simulation the previous RTL drops a cut write cleanly and
only the pin check catches it.

4. Scan Shift with the Reset Pins Low
=====================================

check-scan-top now shifts all 30 chains twice through the top's netlist
and the slots' netlists: with the four reset pins high, and with them low
and only test_mode holding the resets off. On release 1.6's layout,
rebuilt from commit b5d103a with final DEFs equal to run s11's, the second
run fails::

    FAIL  scan  chain 25: expected 950 shifts, pattern out after never (0 unknown bits after 950)
    FAIL  scan  chain 27: expected 341 shifts, pattern out after never (0 unknown bits after 341)
    FAIL  scan  chain 28: expected 91 shifts, pattern out after never (0 unknown bits after 91)
    FAIL  scan  chain 29: expected 292 shifts, pattern out after never (0 unknown bits after 292)
    FAIL  scan  caerleon_roc: 26 of 30 chains shift

The synchronizer flops of clk_adc and pclk lie on chains 27 and 28 of
that netlist; the other two failing chains were not traced. On the
mended layouts of run r12 both runs shift all 30
chains.

5. Mutants
==========

A draw of the top's mutants on the tests of commit a6809e2 (in run s13)
kept the survivors of run b09 (top 97 is numbered 98 on main, since
roc_sample_cdc.sv gained lines, and slot 103 is 104) and added one in the
control draw, top 105: the first flop of u_slot0's reset synchronizer
left without its reset. The raw slot reset then clears only the second
flop, and the two clock edges that the opened root gate passes before the
raw release load the first with 1, so after each restart slot 0 is
released one edge early and reaches READY a cycle sooner. The bench's
READY measurement polls STATUS over APB and read 22 cycles either way.

The sustained runs now also require RESTART_MAX to be equal in all four
slots, since each of their restarts is of a slot that is off and takes
the same steps in core cycles (Caerleon-ROC Ports and Registers,
section 4). The draw on commit 93990e0 catches mutant 105 in
test=workload::

    BENCH FAIL: 599471.3 ns: slot 1 RESTART_MAX 8, slot 0 7: a restart from OFF takes the same cycles in every slot

and leaves top 5, 6, 18 and 98, with 27 of 30 and 19 of 20. Every bench
run passes at 7.142 and 6.25 ns with the new check.

6. Not Covered
==============

- The coefficient bench runs at 7.142 ns only, at four offsets within a
  cycle, and detects the start of a fetch on SRAM 0 alone. It puts no
  reset in the cycle before the port registers load.
- A core reset that falls inside the setup and hold window of the edge
  at which the first registers of the coefficient path take their
  inputs (COEF_HI and the write request from the command, fetch_start
  from the sample) can leave one of them metastable for that cycle, so a
  write in flight could still store a word partly loaded. Simulation and
  static timing do not show it.
