.. ----------------------------------------------------------------------------
.. t01_scope_160.rst
.. The final layouts timed with clk_core at 160 MHz
.. ----------------------------------------------------------------------------

===========================================
t01 Scoping a 160 MHz clk_core
===========================================

1. Method
=========

The final layouts are timed with clk_core at 6.25 ns and 3% setup
uncertainty (0.1875 ns) beside the release's 7.142 ns and 0.2143 ns, in
func mode at the slow corner with the 5% OCV derates of the constraints.
Hold uncertainty stays at 0.05 ns. Nothing in the release's constraints,
flow or layouts is changed for it, and the targets are not part of the
sign-off. It covers finding B5 of the Caerleon-ROC Design Review.

``make scope-160`` runs scripts/scope_clock.tcl three times at each
period and writes build/scope/160/scope.rpt with the two periods side by
side. Each run reads the views as the flow's final report reads them.

- Slot. The slot's setup, its final database and its own SPEF.
- Top. The top's setup, with each slot as its timing view
  (roc_slot_slow.lib), as the top's sign-off configuration names it.
- Flat. Both final netlists, the top's SPEF and the slot's SPEF under
  each slot instance, as the flat timing check reads them.

The cell Liberty is the flow platform's and the SRAM Liberty the kit's,
which compare-timing holds equal by content to the sign-off's.

The committed SDC is read through wrappers of create_clock,
set_clock_uncertainty, set_input_delay, set_output_delay and
set_max_delay. They replace the clk_core period and its two
uncertainties, and scale every delay equal to the period as read or to
half of it, which is how the constraints derive their budgets from the
period. Every other value is kept, and the report lists each call with
its value as read and at both periods. The scaled and kept values are
listed in the following table.

=========================================  =========  ========  ======
Constraint                                 As read    6.25 ns   Rule
=========================================  =========  ========  ======
clk_core period                            7.142      6.25      set
clk_core setup uncertainty                 0.2143     0.1875    set
clk_core hold uncertainty                  0.05       0.05      set
Slot spine ports, max                      3.571      3.125     scaled
Slot scan ports, max                       3.571      3.125     scaled
Slot rst_n bound                           3.571      3.125     scaled
Top scan ports of all 30 chains, max       3.571      3.125     scaled
Top reset input bounds                     7.142      6.25      scaled
Top crossing bounds with clk_core          7.142      6.25      scaled
Result stream ports, max                   3.2        3.2       kept
ADC ports, max and min                     24.0, 2.0  same      kept
APB ports, max                             9.0        9.0       kept
Through-bus ports, max                     5.0        5.0       kept
Other clocks and their uncertainties       as read    same      kept
=========================================  =========  ========  ======

The scan ports of the clk_adc, pclk and clk_sys chains scale too,
because the SDC gives every chain half of the clk_core period. The result
stream keeps its 3.2 ns, the chip's budget outside the block
(Caerleon-ROC Integration Notes, section 7), so the path inside has
6.25 - 3.2 - 0.1875 = 2.86 ns against 3.73 ns at 7.142 ns. The -min
delays are 0 and stay so.

The script stops when clk_core is not timed at the period asked, when
the SDC sets clk_core in a form that the wrappers do not know, or when no
delay follows the period. The report step splits each of the 20 worst
paths of each view and recomputes its budget from the period and
uncertainty of its run. It fails where the timer's required time differs
from that budget by over 3 ps, where a section is missing, or where a
value does not read as a number. ``make scope-160-bad`` gives it copies
of the scoped runs with the top's gate lines removed, the flat worst slack
garbled and the slot's recorded uncertainty set back to 0.2143 ns, and
succeeds only on the following lines.

::

    FAIL  scope  caerleon_roc at 6.25 ns: 0 slot root gates, 4 expected
    FAIL  scope  flat at 6.25 ns: build/scope/160/bad/scoped/flat/run.tsv:75: '-0.25x' is no number
    FAIL  scope  roc_slot at 6.25 ns: path u_map1.u_macro/B_DOUT[10] -> u_map.b_capture[10]$_DFF_PP0_/D: the required time leaves 5.7293 ns, not 5.7026 ns of a 6.25 ns period

2. Results
==========

The figures in this section are of release 1.6's final layouts, those of
the release run s11 (the slot's DEF is release 1.4's, the top's that of
trial t3 in run r11, both byte for byte), from ``make scope-160`` on
commit e3f8e15. The make target took 11 seconds with eight threads.

2.1 Setup
---------

The worst and total negative setup slack over every path group and the
count of failing endpoints are listed in the following table.

=====  =========  ========  ========  =======  =========
Level  WNS 7.142  WNS 6.25  TNS 6.25  Failing  Endpoints
=====  =========  ========  ========  =======  =========
Slot   +0.819     -0.046    -0.122    3        11,433
Top    +0.751     -0.042    -0.079    5        9,851
Flat   +0.794     -0.046    -0.569    17       54,687
=====  =========  ========  ========  =======  =========

No endpoint fails at 7.142 ns. All failing endpoints are clk_core setup
checks. The flat count is the top's 5 and the slot's 3 in each slot. The
other clocks keep at least 2.87 ns, and the asynchronous group 0.376 ns.
Every clk_core-to-clk_core path loses 0.865 ns, the period's 0.892 ns
less the uncertainty's 0.027 ns.

The slot's timing view declares a minimum period of 6.323 ns, the
release period less the slot's worst slack, so it holds the release
uncertainty. The top therefore reports the view 0.073 ns short at
6.25 ns where the slot itself is 0.046 ns short. The view is to be
written again at the new uncertainty.

2.2 Worst Paths
---------------

The 20 worst setup paths of each view fall into six families, grouped by
the unit of their endpoint. The worst path of each family is listed in
the following table (ns). Depth counts the cells between start and end,
with the buffers and inverters among them after the slash. Cell includes
the launching cell (launch), an SRAM read or a clock to output. Skew is
the capture minus the launch clock arrival, and CRPR the credit for
their common branch. The budget is the period less setup and
uncertainty. The floor is the launch and the cells other than buffers
and inverters, so slack = budget + skew + CRPR - cell - wire.

==================  =====  ======  ======  =====  =====  ======  =====  ======  =====  =====  ======
Family              Paths  Slack   Slack   Depth  Cell   Launch  Wire   Skew    CRPR   Floor  Budget
                           7.142   6.25
==================  =====  ======  ======  =====  =====  ======  =====  ======  =====  =====  ======
Slot map read       16     0.819   -0.046  2/2    5.731  5.590   0.014  -0.076  0.046  5.590  5.729
Slot NCO increment  2      0.831   -0.035  32/1   5.723  0.459   0.014  -0.110  0.099  5.480  5.713
Slot ring step      2      0.868   +0.003  29/2   5.688  0.445   0.019  -0.085  0.081  5.228  5.714
Top store read      13     0.824   -0.042  2/2    5.615  5.486   0.014  -0.302  0.154  5.486  5.735
Top read response   5      0.851   -0.014  13/3   5.417  0.405   0.061  -0.305  0.133  4.401  5.636
Top result stream   2      0.904   +0.039  12/4   5.523  0.425   0.067  -0.274  0.191  3.826  5.712
==================  =====  ======  ======  =====  =====  ======  =====  ======  =====  =====  ======

The map captures start at u_map0 and u_map1 and end at u_map.a_capture
and b_capture. The NCO path runs from u_carrier.nco_count[0] to
increment[31] and [30], the ring step from u_model.step_count[0] to
ring[15][42] and carry. The store captures run from u_coef0 and u_coef1
to u_coef_store.read_capture, the read response from
u_reg_bridge.cmd_addr[3] through the register read multiplexer to
u_regs.rsp_rdata, and the result stream from u_drain_arb.grant[0] to
res_tdata and skid_word. The flat 20 worst are the map captures of the
four slots (11), the store captures (4), the NCO increment (4) and the
read response (1), with the same slacks.

Against release 1.4's layout the read response gains 0.24 ns at 6.25 ns
(-0.255 ns there), and the store read loses 0.036 ns (-0.006 ns there).
Release 1.6 delays the coefficient SRAMs' clock pins to the top
registers' mean (Caerleon-ROC Implementation Plan, section 11), so the
capture flops' clock now comes 0.30 ns before the SRAMs' and the access
has that much less of the cycle.

2.3 Resets
----------

The worst recovery and removal slack of the pins that each synchronizer
releases are listed in the following table. The flat run gives the same
figures for the top's domains, and for each slot those of the slot run.

=======================  ====  ==============  =============  ===========
Domain, synchronizer     Pins  Recovery 7.142  Recovery 6.25  Removal,
                                                              both
=======================  ====  ==============  =============  ===========
Slot, u_reset_sync       3733  4.908           4.043          1.334
Core, u_rst_core_sync    1294  1.242           0.376          1.246
ADC, u_rst_adc_sync      323   43.760          43.760         1.057
APB, u_rst_apb_sync      46    17.047          17.047         1.926
Sys, u_rst_sys_sync      2     7.497           7.497          1.833
=======================  ====  ==============  =============  ===========

The slot's one-cycle release loses 0.865 ns of recovery and keeps
4.043 ns. The core domain keeps 0.376 ns, the least of any reset. The
raw resets into the synchronizers keep at least 2.704 ns at 6.25 ns (the
slot's rst_n, bound to half the period), and the top's path into each
slot view's rst_n at least 3.763 ns. In the flat run the raw slot resets
keep 3.758 ns of recovery and 1.347 ns of removal. Removal does not
depend on the period. Every other reset pin is on a tie (32 spare flops
in a slot, 1,930 pins at the top), so none is left over.

2.4 Clock Gates
---------------

The setup and hold slack at the enables of the slot root gates and the
coefficient store's four gates are listed in the following table. The
gates are found by their Liberty cell, and the store's by name.

=====================================  ===========  ==========  ==========
Gate                                   Setup 7.142  Setup 6.25  Hold, both
=====================================  ===========  ==========  ==========
u_clk_rst.g_slot[0].u_root_gate        4.274        3.409       2.287
u_clk_rst.g_slot[1].u_root_gate        4.430        3.565       2.121
u_clk_rst.g_slot[2].u_root_gate        4.245        3.380       2.321
u_clk_rst.g_slot[3].u_root_gate        4.261        3.396       2.306
u_coef_store.u_gate_capture0           5.003        4.138       1.528
u_coef_store.u_gate_capture1           4.669        3.803       1.803
u_coef_store.u_gate_coef0              2.340        1.474       2.043
u_coef_store.u_gate_coef1              2.131        1.266       2.237
=====================================  ===========  ==========  ==========

Of the other 62 gates at the top the worst setup is +0.679 ns at
6.25 ns, at u_regs.g_slot[2].u_slot_regs.u_gate_bin_step, and the worst
hold +0.819 ns. In the slot the worst setup of its 53 gates is +1.027 ns
and the worst hold +0.765 ns, at its u_gate_coef.

3. Paths to Cut and to Close
============================

No failing path has a floor over its budget, so on these figures no path
needs a cut in the RTL for 6.25 ns. Four of the six families have little
room, and the period at which each floor meets its budget (floor + setup
+ uncertainty) shows how close they are.

- The map and coefficient SRAM captures are access bound. The map read
  takes 5.590 ns of a 5.729 ns budget and leaves 0.14 ns for the DOUT
  wire, repeaters and skew, the store's read 0.25 ns. Both fail by the
  two inverters that repair put on DOUT (0.12 to 0.14 ns) and by a
  capture clock that comes before the SRAM's, 0.15 ns after its CRPR in
  the store. The layout closes them with the capture flop at the pin, no
  repeater and, in the store, the SRAM clock not delayed past the capture
  flops'. Below about 6.11 ns the map read no longer fits, and the
  capture would have to move to a second cycle in the RTL.
- The NCO increment is logic bound: 32 cells deep with one buffer and
  14 ps of wire. Its floor leaves 0.23 ns, so sizing or useful skew
  closes the 35 ps at 6.25 ns, but a shorter period than about 6.02 ns
  needs the 32-bit add split in the RTL. The ring step (29 deep) meets
  with 3 ps and is of the same kind.
- The register read response misses by 14 ps with a floor 1.24 ns under
  its budget. Its launch of cmd_addr[3], which feeds the whole read
  decode, and a capture clock 0.17 ns early after CRPR make the miss, so
  sizing, buffering and the capture clock close it.
- The result stream meets with 39 ps and a floor 1.9 ns under its budget.

Recovery, removal and the gate enables keep at least 0.376 ns at
6.25 ns. The nearest are the core domain's reset release (0.376 ns) and
a register gate of u_regs (0.679 ns).

4. Not Checked
==============

Only func mode at the slow corner was timed. Shift mode has no clk_core
and was not timed. Hold at the fast corner was not timed, because it
does not change with the period. The floor takes each cell's delay at
its present load, so it is an estimate of what the RTL leaves, not a
bound. The slack at 7.142 ns beside each path is its endpoint's worst.
