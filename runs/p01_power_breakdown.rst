.. ----------------------------------------------------------------------------
.. p01_power_breakdown.rst
.. Workload power by group and register enable duty
.. ----------------------------------------------------------------------------

=====================================================
p01 Workload Power by Group and Register Enable Duty
=====================================================

1. Run
======

The power of release 1.0 was broken down before any register group is
given a clock gate. The inputs are the final layouts of both levels from
the release run s03 (commit 2aef2e3, identical to those of run s02) and
the sign-off's power table of each level from the same run, which holds
the internal, switching and leakage power of every instance at the
typical corner (1.20 V, 25 C) with the activity of the workload test
(test=workload, clk_core at 7.142 ns, 625.0 us). The sign-off's activity
comes from a run without cell delays, so glitch power is left out. The
enable duty was measured on the RTL of commit 2aef2e3, unchanged at the
time of this run, by the simulator with the locked testbench and a probe
bound into the design.

The commands below were run on four threads, with POWER_LAYOUTS set to the
build folder of run s03 and POWER_SIGNOFF to its signoff folder. The three
targets took 10 seconds together.

::

  make power-groups power-groups-bad gating-estimate THREADS=4 POWER_LAYOUTS=... POWER_SIGNOFF=...

The steps are listed in the following table.

==================  ========================================================
Target              Step
==================  ========================================================
power-groups        scripts/power_cells.tcl classes every cell of the final
                    database, and scripts/power_groups.py joins the classes
                    with the power table and writes build/power/LEVEL/groups.rpt
enable-duty         The workload on the RTL with scripts/enable_probe.sv
                    bound in, and scripts/enable_duty.py, which writes
                    build/power/enable/duty.tsv
gating-estimate     Both of the above, then the register groups with their
                    power and duty, in build/power/LEVEL/estimate.rpt
power-groups-bad    The slot's table cut in the middle of row 20,001, which
                    the join must refuse
==================  ========================================================

A cell is in the clock tree when a net reached from a clock port enters
it. The trace passes every cell that is neither a register nor a macro, so
buffers, inverters, the slot root gates and the clock muxes are found by
their connections, whatever their names. The trace stops at register clock
pins and at macros, and fails on a clock that reaches a register at any
other pin. Registers are the sequential cells that are not clock gates. The
join fails on a missing or empty table, a row that it cannot parse, a table
cut short, an instance that the database lacks or that the table leaves
out, and a cell that differs from the database's. The bad target prints::

  FAIL  power  build/power/bad/instances.tsv:20001: 3 fields where 6 are wanted

The probe counts, for each register group and each instance, the rising
clock edges after the reset of its module is released and the edges among
them in which the group's load condition is true. An unknown condition
after reset fails the run. The clock domain of each group is found from
the shortest interval between its clock edges. The run repeated the
sign-off's workload exactly: 16,226 result words in 87,512 core cycles,
902, 918, 931 and 943 samples accepted by slots 0 to 3, and BENCH PASS.
The duty table was the same on two and on four threads.

2. Power by group
=================

The slot's workload power by group is given in the following table. The
groups other than leakage leave leakage out. The sign-off's own split of
the same table, which includes each group's leakage, gives 6.221 mW for
the clock, 16.155 mW for the sequential cells, 0.961 mW for logic and
5.920 mW for the SRAMs, and so agrees within 0.003 mW.

==========================  ======  ===========  ============  ==========  =======
Group                       Cells   Internal     Switching     Power       Share
                                    (mW)         (mW)          (mW)        (%)
==========================  ======  ===========  ============  ==========  =======
Clock tree                  604     1.427        4.794         6.221       21.3
Registers                   3,727   15.691       0.461         16.152      55.2
Combinational logic         16,298  0.376        0.583         0.959       3.3
SRAMs                       2       5.906        0.014         5.920       20.2
Fill, taps and diodes       32,209  0.000        0.000         0.000       0.0
Leakage                                                        0.005       0.0
Total                       52,840                             29.257      100.0
==========================  ======  ===========  ============  ==========  =======

The top's workload power by group is given in the following table. The
four slots count with the power of the slot's run, as the sign-off counts
them. The sign-off's split of the top's own cells agrees in the same way
(6.362, 15.398 and 0.271 mW).

==========================  ======  ===========  ============  ==========  =======
Group                       Cells   Internal     Switching     Power       Share
                                    (mW)         (mW)          (mW)        (%)
==========================  ======  ===========  ============  ==========  =======
Clock tree                  582     2.613        3.749         6.361       4.6
Registers                   3,555   15.314       0.082         15.396      11.1
Combinational logic         14,961  0.081        0.187         0.269       0.2
SRAMs                       2       0.009        0.000         0.009       0.0
Fill, taps and diodes       25,053  0.000        0.000         0.000       0.0
Leakage                                                        0.005       0.0
Slots, 4 at 29.257 mW       4                                  117.028     84.2
Total                       44,157                             139.068     100.0
==========================  ======  ===========  ============  ==========  =======

The clock pins of the registers dominate both levels. A flop draws about 4
to 6 uW at clk_core whatever its data does, mostly in its internal power,
and most of the clock tree's switching power is spent on the nets that
reach those pins. The slot's clock tree contains 604 cells, and 466 of its
leaf buffers drive the 3,727 flops, eight at most each. The top's contains
582 cells, among them the four slot root gates and the four clock muxes.

3. Registers by module path
===========================

The slot's registers by module path are listed in the following table.

==============  ======  ==========  ========  =======
Module path     Flops   Power (mW)  uW/flop   Share
                                              (%)
==============  ======  ==========  ========  =======
u_model         1,366   6.350       4.65      39.3
u_drain         705     2.786       3.95      17.2
u_direct        512     1.994       3.89      12.3
u_carrier       473     1.838       3.89      11.4
u_map           301     1.625       5.40      10.1
u_code          173     0.715       4.13      4.4
(slot level)    145     0.603       4.16      3.7
u_ctrl          50      0.232       4.64      1.4
u_reset_sync    2       0.008       3.90      0.1
==============  ======  ==========  ========  =======

The top's registers by module path are listed in the following table. The
rows of the four copies of a per-slot module and those of a module's
synchronizers are added into one row.

=============================  ======  ==========  ========
Module path                    Flops   Power (mW)  uW/flop
=============================  ======  ==========  ========
u_drain_arb                    1,317   6.325       4.80
u_regs.g_slot[0 to 3]          660     3.927       5.95
u_coef_store                   314     1.558       4.96
u_regs                         167     0.962       5.76
g_slot_sts[0 to 3]             124     0.732       5.90
u_clk_rst.g_slot[0 to 3]       88      0.503       5.72
u_sample_bcast                 77      0.423       5.49
u_reg_bridge                   109     0.406       3.72
u_cic                          312     0.313       1.00
u_sample_cdc                   45      0.140       3.11
u_apb_slave                    36      0.076       2.11
u_clk_rst.u_rst_*_sync         8       0.017       2.12
u_adc_capture                  8       0.011       1.38
u_thru_bus                     290     0.000       0.00
=============================  ======  ==========  ========

clk_sys stands still in the workload, so the through bus draws only
leakage. The sample front runs at clk_adc (48.828 ns) and the APB side at
pclk (20 ns), which explains their lower power per flop.

4. Register groups by enable
============================

A group is the registers of one always_ff block, or of a part of it, that
load under one condition. Entries of an array written at an index (the
drain FIFO, for example) are a group each, and are given as one row with
their count. Width is in flops for one instance of the module, and the
power column is the register power of the group with its share of the
leaf clock buffers (section 5), for all instances. Duty is the fraction of
the domain's cycles after reset in which the condition is true, over all
entries and instances of the row. Every group found in the RTL holds
the flops of the same names in the final netlist, and every flop is in
exactly one group, which the estimate checks. Synthesis built the groups
with a condition from enable flops and the others from plain flops, with
two exceptions: the ring, written on every edge but holding through its
next-value logic, is built from enable flops, and the top bit of each
settle counter is a plain flop.

All slot groups are clocked by clk_core through the slot's root gate, and
their duty counts the slot's own cycles, which run in 79% of the workload's
core cycles (root gate enables 0.789, 0.791, 0.795 and 0.797). The duty
is taken over the four slots, whose figures differ by 0.025 at most
(front_count, 0.732 to 0.757). The slot's register groups are given in the
following table.

==================  ==================================  =========  =======  ======  ============================================================
Unit                Registers                           Width      Duty     mW      Load condition
==================  ==================================  =========  =======  ======  ============================================================
roc_slot            cfg_slot_q cfg_prn_q                139        1.0000   0.696   every cycle
                    cfg_interval_q cfg_bin_step_q
                    smp_i_q smp_q_q coef_index_q
                    coef_data_q
roc_slot            smp_valid_q smp_epoch_start_q       6          1.0000   0.033   every cycle
                    coef_valid_q ctl_start_q
                    ctl_stop_q drn_ready_q
roc_reset_sync      stage1 stage2                       2          1.0000   0.010   every cycle
slot_ctrl           drop_count late_pending             17         0.0000   0.095   discard | late | late_pending
slot_ctrl           position                            16         0.0134   0.086   accept | closing & ~front_busy & ~map_busy
slot_ctrl           front_count                         6          0.7455   0.038   accept | front_busy & (front_count != READY_CYCLE)
slot_ctrl           ready idle first drop_valid         4          1.0000   0.022   every cycle
slot_ctrl           front_first front_last              2          0.0133   0.011   accept
slot_ctrl           closing                             1          0.0001   0.006   stop | closing & ~front_busy & ~map_busy
slot_ctrl           use_start                           1          1.0000   0.006   every cycle
slot_ctrl           active                              1          0.0001   0.005   stop | start & ~active
slot_ctrl           front_busy                          1          0.0266   0.005   accept | take
slot_ctrl           running                             1          0.0001   0.005   stop | run_init
slot_model          ring                                16 x 85    0.2132   7.578   every cycle, holding unless rotate | coef_valid & coef_index
                                                                                    == k
slot_model          stepping step_count                 5          0.2130   0.031   step_start | stepping
slot_model          carry                               1          1.0000   0.006   every cycle
slot_carrier        phase                               160        0.0666   0.769   run_init | nco_active
slot_carrier        front_mix_i front_mix_q             90         0.0666   0.437   mix_valid
slot_carrier        mix_i mix_q                         90         0.0133   0.426   take
slot_carrier        product_ic product_qs product_qc    48         1.0000   0.239   every cycle
                    product_is
slot_carrier        increment                           32         1.0000   0.153   every cycle
slot_carrier        freq_specular                       32         0.0133   0.149   use_start
slot_carrier        front_i front_q                     16         0.0133   0.074   accept
slot_carrier        nco_active nco_count                4          0.0799   0.022   use_start | nco_active
slot_carrier        mix_valid                           1          1.0000   0.006   every cycle
slot_code           power_g1_direct power_g2_direct     40         0.1464   0.207   fold_step | power_active
                    power_g1_specular
                    power_g2_specular
slot_code           line_direct line_specular           36         0.0134   0.170   run_init | chip_step
slot_code           taps_direct taps_specular           36         0.0133   0.169   take
slot_code           index_direct index_specular         20         0.1464   0.117   fold_step | power_active
slot_code           sum_direct sum_specular             24         0.0133   0.115   use_start
slot_code           g2_outputs                          10         1.0000   0.054   every cycle
slot_code           power_active power_count            5          0.1464   0.028   fold_step | power_active
slot_code           fold_step chip_step                 2          1.0000   0.011   every cycle
slot_map            a_capture b_capture                 128        1.0000   0.800   every cycle
slot_map            b_address b_data                    80         1.0000   0.531   every cycle
slot_map            addend_i addend_q                   40         1.0000   0.248   every cycle
slot_map            a_address                           16         1.0000   0.106   every cycle
slot_map            pass_length                         8          0.8520   0.052   running & (count >= 7'd1) & (count <= 7'd64)
slot_map            running count                       8          0.9052   0.051   take | running
slot_map            pass_cycles                         8          0.0133   0.045   running & (count == 7'd65)
slot_map            b_enable b_write b_read             6          1.0000   0.032   every cycle
slot_map            first last pass_bank                4          0.0133   0.021   take
slot_map            a_enable                            2          1.0000   0.010   every cycle
slot_map            pass_valid                          1          1.0000   0.006   every cycle
slot_direct         held                                3 x 128    0.0001   1.859   hold & hold_entry == k
slot_direct         acc_i acc_q                         128        0.0532   0.618   step
slot_drain          fifo                                16 x 33    0.0037   2.506   push & fifo_write == k
slot_drain          info                                3 x 27     0.0001   0.443   enqueue & write_entry == k
slot_drain          fifo_read out_data out_last         37         0.0585   0.183   pop
slot_drain          tag_kind tag_macro tag_lag          18         1.0000   0.090   every cycle
                    tag_last
slot_drain          sequence_number first_interval      10         0.0005   0.052   run_init | close
                    overrun_flag
slot_drain          active word                         9          0.6678   0.048   ~active | issue
slot_drain          fifo_count out_valid                6          1.0000   0.034   every cycle
slot_drain          fifo_write                          4          0.0585   0.020   push
slot_drain          bank write_entry                    4          0.0004   0.019   enqueue
slot_drain          tag_valid                           3          1.0000   0.016   every cycle
slot_drain          waiting overrun                     3          1.0000   0.016   every cycle
slot_drain          read_entry                          2          0.0004   0.010   bank_done
==================  ==================================  =========  =======  ======  ============================================================

The top's register groups are given in the following table. A unit marked
x4 has one instance for each slot, and u_dropped and u_overruns are the
two sticky counters of each slot's registers. The eleven reset and level
synchronizers are one row. clk_sys does not run in the workload, so the
through bus and its reset synchronizer have no duty.

==================  ==================================  =========  ========  =======  ======  ============================================================
Unit                Registers                           Width      Domain    Duty     mW      Load condition
==================  ==================================  =========  ========  =======  ======  ============================================================
roc_slot_run x4     restart_cycles                      8          clk_core  0.0003   0.236   run & !run_prev | counting & !((state == WAIT_READY) &
                                                                                              slot_ready) & (restart_cycles != 8'hFF)
roc_slot_run x4     wait_count                          4          clk_core  0.0007   0.118   (state == OFF) & run | (state == OPEN) | (state ==
                                                                                              WAIT_READY) & slot_ready | (state == RUN) & !run | (state ==
                                                                                              STOP) & (wait_count != STOP_GUARD)
roc_slot_run x4     state                               3          clk_core  0.0002   0.082   (state == OFF) & run | (state == OPEN) & (wait_count ==
                                                                                              4'd2) | (state == WAIT_READY) & slot_ready | (state == RUN)
                                                                                              & !run | (state == STOP) & (wait_count == STOP_GUARD) &
                                                                                              slot_idle | (state == CLOSE) | (state > CLOSE)
roc_slot_run x4     ctl_start ctl_stop                  2          clk_core  1.0000   0.060   every cycle
roc_slot_run x4     run_prev restart_done               2          clk_core  1.0000   0.058   every cycle
roc_slot_run x4     counting                            1          clk_core  0.0001   0.030   run & !run_prev | counting & (state == WAIT_READY) &
                                                                                              slot_ready
roc_slot_run x4     gate_enable                         1          clk_core  0.0001   0.026   (state == OFF) & run | (state == STOP) & (wait_count ==
                                                                                              STOP_GUARD) & slot_idle
roc_slot_run x4     slot_release                        1          clk_core  0.0001   0.026   (state == OPEN) & (wait_count == 4'd2) | (state == CLOSE)
roc_adc_capture     sample_i sample_q                   8          clk_adc   1.0000   0.012   every cycle
roc_cic             integrator1 integrator2             186        clk_adc   1.0000   0.243   every cycle
                    integrator3 integrator4
                    integrator5
roc_cic             comb1_prev comb2_prev comb3_prev    122        clk_adc   0.1000   0.113   decimate
                    comb4_prev comb5_prev
roc_cic             decimation_count                    4          clk_adc   1.0000   0.006   every cycle
roc_sample_cdc      out_i out_q                         16         clk_core  0.0118   0.097   take
roc_sample_cdc      settle_count                        3          clk_core  0.0000   0.022   !settle_count[2]
roc_sample_cdc      held_i held_q                       16         clk_adc   0.1000   0.014   launch
roc_sample_cdc      request_prev out_valid              2          clk_core  1.0000   0.014   every cycle
roc_sample_cdc      request_toggle                      1          clk_adc   0.1000   0.001   launch
roc_sample_bcast    epoch_num fetch_entry               35         clk_core  0.0002   0.259   in_valid & started & new_epoch
roc_sample_bcast    started sample_idx                  24         clk_core  0.0118   0.173   in_valid
roc_sample_bcast    smp_i smp_q                         16         clk_core  0.0118   0.098   in_valid
roc_sample_bcast    smp_valid smp_epoch_start           2          clk_core  1.0000   0.016   every cycle
roc_apb_slave       apb_rdata                           32         pclk      0.0328   0.079   (state == IDLE) & apb_sel & link_settled & !core_running |
                                                                                              (state == WAIT) & (response | !core_running)
roc_apb_slave       apb_ready apb_slverr                2          pclk      0.0656   0.005   (state == IDLE) & apb_sel & link_settled & !core_running |
                                                                                              (state == WAIT) & (response | !core_running) | (state ==
                                                                                              DONE)
roc_apb_slave       state                               2          pclk      0.0985   0.005   (state == IDLE) & apb_sel & link_settled | (state == WAIT) &
                                                                                              (response | !core_running) | (state != IDLE) & (state !=
                                                                                              WAIT)
roc_reg_bridge      cmd_addr cmd_write cmd_wdata        43         clk_core  0.0117   0.297   take
roc_reg_bridge      held_addr held_write held_wdata     43         pclk      0.0328   0.101   request
roc_reg_bridge      core_settle_count                   3          clk_core  0.0000   0.023   !core_settle_count[2]
roc_reg_bridge      apb_settle_count                    3          pclk      0.0001   0.008   !apb_settle_count[2]
roc_reg_bridge      cmd_valid                           1          clk_core  1.0000   0.008   every cycle
roc_reg_bridge      answer_pending                      1          clk_core  0.0235   0.008   take | rsp_valid | !apb_running
roc_reg_bridge      busy                                1          clk_core  0.0234   0.008   take | rsp_valid
roc_reg_bridge      ack_toggle                          1          clk_core  0.0117   0.006   rsp_valid & answer_pending & apb_running
roc_reg_bridge      request_prev                        1          clk_core  0.0118   0.006   core_blocked | take
roc_reg_bridge      request_toggle                      1          pclk      0.0328   0.002   request
roc_reg_bridge      ack_prev                            1          pclk      1.0000   0.002   every cycle
roc_regs            scratch                             32         clk_core  0.0000   0.246   global_write & (reg_index == REG_SCRATCH)
roc_regs            rsp_rdata rsp_slverr                33         clk_core  0.0117   0.243   cmd_valid
roc_regs            coef_hi                             32         clk_core  0.0044   0.230   global_write & (reg_index == REG_COEF_HI)
roc_regs            coef_lo                             32         clk_core  0.0044   0.230   global_write & (reg_index == REG_COEF_LO)
roc_regs            epoch_len                           23         clk_core  0.0000   0.175   global_write & (reg_index == REG_EPOCH_LEN)
roc_regs            coef_write_index                    7          clk_core  0.0044   0.051   global_write & ((reg_index == REG_COEF_ADDR) | (reg_index ==
                                                                                              REG_COEF_HI) & !coef_in_range) | !global_write &
                                                                                              coef_write_done
roc_regs            slot_run                            4          clk_core  0.0003   0.027   global_write & (reg_index == REG_SLOT_RUN)
roc_regs            coef_write_slot                     2          clk_core  0.0000   0.015   global_write & (reg_index == REG_COEF_ADDR)
roc_regs            rsp_valid                           1          clk_core  1.0000   0.008   every cycle
roc_regs            coef_write_request                  1          clk_core  0.0088   0.008   coef_store_word | coef_write_done
roc_slot_regs x4    cfg_bin_step                        32         clk_core  0.0000   0.966   write_enable & cfg_unlocked & (reg_index ==
                                                                                              REG_CFG_BIN_STEP)
roc_slot_regs x4    start_epoch                         32         clk_core  0.0000   0.952   first
roc_slot_regs x4    cfg_interval                        16         clk_core  0.0000   0.484   write_enable & cfg_unlocked & (reg_index ==
                                                                                              REG_CFG_INTERVAL)
roc_slot_regs x4    pass_max                            8          clk_core  0.0000   0.237   write_enable & (reg_index == REG_PASS_MAX) | pass_valid &
                                                                                              (pass_cycles > pass_max)
roc_slot_regs x4    restart_max                         8          clk_core  0.0000   0.236   write_enable & (reg_index == REG_RESTART_MAX) | restart_done
                                                                                              & (restart_cycles > restart_max)
roc_slot_regs x4    cfg_prn                             5          clk_core  0.0000   0.147   write_enable & cfg_unlocked & (reg_index == REG_CFG_PRN)
u_dropped x4        count                               32         clk_core  0.0000   0.974   clear | add (low half), clear | add & low_sum[16] (high
                                                                                              half)
u_overruns x4       count                               32         clk_core  0.0000   0.967   clear | add (low half), clear | add & low_sum[16] (high
                                                                                              half)
roc_slot_sts x4     drop_count pass_cycles              24         clk_core  1.0000   0.720   every cycle
roc_slot_sts x4     ready active idle first overrun     7          clk_core  1.0000   0.206   every cycle
                    drop_valid pass_valid
roc_coef_store      read_capture                        128        clk_core  1.0000   0.845   every cycle
roc_coef_store      coef_index coef_data                132        clk_core  0.0062   0.843   read_valid[2]
roc_coef_store      read_valid read_tag                 18         clk_core  1.0000   0.136   every cycle
roc_coef_store      mem_address                         16         clk_core  0.0084   0.109   fetch_issue | write_issue & (write_sram == m)
roc_coef_store      fetch_active fetch_count entry      9          clk_core  0.0062   0.072   fetch_issue
roc_coef_store      mem_enable mem_write mem_read       6          clk_core  1.0000   0.045   every cycle
roc_coef_store      coef_valid                          4          clk_core  1.0000   0.030   every cycle
roc_coef_store      write_done                          1          clk_core  1.0000   0.008   every cycle
roc_drain_arb       buffer                              32 x 33    clk_core  0.0058   6.616   in_valid[s] & write_pointer[s] == k
roc_drain_arb       in_word                             132        clk_core  1.0000   0.861   every cycle
roc_drain_arb       skid_word                           35         clk_core  0.0000   0.267   !output_free & take
roc_drain_arb       res_tdata res_tid res_tlast         35         clk_core  0.1855   0.252   output_free & (skid_valid | take)
roc_drain_arb       fill drn_ready                      20         clk_core  1.0000   0.148   every cycle
roc_drain_arb       write_pointer                       4 x 3      clk_core  0.0464   0.077   in_valid[s]
roc_drain_arb       read_pointer                        4 x 3      clk_core  0.0464   0.077   pop[s]
roc_drain_arb       burst_count                         4          clk_core  0.2144   0.030   !granted & candidate_found | take
roc_drain_arb       in_valid                            4          clk_core  1.0000   0.030   every cycle
roc_drain_arb       last_served                         2          clk_core  0.0289   0.013   granted & !buffered[grant] | take & (head[32] | burst_count
                                                                                              == 15)
roc_drain_arb       grant                               2          clk_core  0.0289   0.013   !granted & candidate_found
roc_drain_arb       res_tvalid                          1          clk_core  1.0000   0.008   output_free
roc_drain_arb       skid_valid                          1          clk_core  0.0000   0.008   output_free & skid_valid | !output_free & take
roc_drain_arb       granted                             1          clk_core  0.0578   0.007   !granted & candidate_found | granted & !buffered[grant] |
                                                                                              take & (head[32] | burst_count == 15)
roc_thru_bus        stage1_valid stage2_valid           2          clk_sys   stopped  0.000   every cycle
roc_thru_bus        stage1_data stage1_be stage2_data   288        clk_sys   stopped  0.000   every cycle
                    stage2_be
synchronizers       stage1 stage2 q of the 11 reset     25         own       1.0000   0.105   every cycle, clk_sys stopped
                    and level synchronizers
==================  ==================================  =========  ========  =======  ======  ============================================================

5. Clock-gating estimate
========================

The estimate takes, for each group, the power that it carries and the
cycles in which a gate could stay closed. It rests on the following
assumptions.

- A gated register saves all of its power, internal and switching, in the
  cycles in which its gate is closed, so a group saves its register power
  times (1 - duty). The register power includes the output switching,
  which gating does not remove (0.461 mW in the slot and 0.082 mW at the
  top, all groups together), so that part is an overstatement.
- Each leaf clock buffer's power is shared out over its sinks, so a flop
  carries the leaf power divided by the number of pins on the leaf's net.
  A gate placed above the leaves of its group saves that share in the same
  cycles. The levels of the tree above the leaves keep running and save
  nothing.
- Every group whose duty is below 0.5 is gated, with one gate for each
  entry and instance. The script's figures leave out the gates' own power.
  Each gate is then charged with the internal power of a slot root gate in
  the top's table (3.69 uW, the same cell on the undivided clk_core).
- The top counts each slot at the slot's gated figure.

The estimate of each level is given in the following table.

===========================================  ===============  ===============  ================
Figure                                       roc_slot         caerleon_roc     caerleon_roc
                                                              own cells        with 4 slots
===========================================  ===============  ===============  ================
Workload power (mW)                          29.257           22.040           139.068
Register and leaf power of the groups (mW)   19.593           19.987
Saving, every group (mW)                     14.490           16.279
Saving, groups with duty below 0.5 (mW)      14.452           16.279           74.088
Groups, flops and gates gated                32, 3,147, 66    56, 2,581, 144
Power of the gates (mW)                      0.243            0.531            1.505
Workload power, gated, without gates (mW)    14.805           5.761            64.980
Workload power, gated, with gates (mW)       15.048           6.292            66.485
===========================================  ===============  ===============  ================

The script prints the following lines for the two levels::

  Gating estimate of roc_slot
    register and leaf clock power carried by the groups     19.593 mW (leaf share 3.441 mW)
    saving over every group, power x (1 - duty)             14.490 mW
    saving over groups with duty below 0.5                 14.452 mW, 32 groups, 3147 flops, 66 clock gates
    power of the level itself, now and gated                29.257 mW     14.805 mW
  Gating estimate of caerleon_roc
    register and leaf clock power carried by the groups     19.987 mW (leaf share 4.591 mW)
    saving over every group, power x (1 - duty)             16.279 mW
    saving over groups with duty below 0.5                 16.279 mW, 56 groups, 2581 flops, 144 clock gates
    power of the level itself, now and gated                22.040 mW      5.761 mW
    4 x roc_slot: gated as its own estimate
    workload power, now and gated                          139.068 mW     64.980 mW

Most of the saving lies in a few wide groups whose load condition is
rarely true. The groups with the largest saving are listed in the
following table.

==============  ==============================  =======  =======  ==========
Level           Group                           Flops    Duty     Saving (mW)
==============  ==============================  =======  =======  ==========
roc_slot        u_model ring                    1,360    0.2132   5.963
roc_slot        u_drain fifo                    528      0.0037   2.497
roc_slot        u_direct held                   384      0.0001   1.859
roc_slot        u_carrier phase                 160      0.0666   0.718
roc_slot        u_direct acc_i acc_q            128      0.0532   0.586
roc_slot        u_drain info                    81       0.0001   0.443
roc_slot        u_carrier mix_i mix_q           90       0.0133   0.420
roc_slot        u_carrier front_mix_i           90       0.0666   0.408
                front_mix_q
caerleon_roc    u_drain_arb buffer              1,056    0.0058   6.577
caerleon_roc    roc_slot_regs and sticky        660      0.0000   4.963
                counters, four slots
caerleon_roc    u_coef_store coef_index         132      0.0062   0.837
                coef_data
caerleon_roc    u_reg_bridge cmd_addr           43       0.0117   0.293
                cmd_write cmd_wdata
caerleon_roc    u_drain_arb skid_word           35       0.0000   0.267
caerleon_roc    u_sample_bcast epoch_num        35       0.0002   0.259
                fetch_entry
==============  ==============================  =======  =======  ==========

The ring of the slot's model rotates for 16 cycles of each sample and
holds for the rest of the sample period, and the drain FIFO and the held
copies are written a word or an interval at a time. At the top, each
buffer entry of the drain arbiter takes one word in about 170 cycles, and
the slot registers are written at configuration and by rare events. The groups
with fewer than four flops to a gate save little more than their gates
draw: 6 such gates in the slot save 0.042 mW for 0.022 mW, and 41 at the
top save 0.467 mW for 0.151 mW.

The groups loaded on every cycle carry 3.125 mW in the slot (549 flops)
and 3.568 mW at the top (682 flops, of which the 290 of the through bus
draw nothing here), and save nothing in this estimate. The largest are
the captures of the map SRAM outputs (a_capture and b_capture, 0.800 mW),
the slot's input registers (0.696 mW), the drain arbiter's input word
(in_word, 0.861 mW), the coefficient SRAM capture (read_capture,
0.845 mW) and the status copies of roc_slot_sts (0.720 mW). An enable on
them is an RTL change whose duty this run does not give.

6. Power target
===============

The aim of release 1.1 is at least 20% less workload power at both
levels, and the estimate of section 5 supports it with room: gating every
group that loads in under half of its cycles would take the slot from
29.26 mW to about 15.0 mW (49% less) and the top from 139.07 mW to about
66.5 mW (52% less). The estimate leaves out the growth of the clock tree
below the new gates and the gates' enable logic, so the target is set at
the aim and not at the estimate. It is given in the following table.

==============  ==============  =================  ==================
Level           Release 1.0     Target, 1.1        Estimate, all gated
==============  ==============  =================  ==================
roc_slot        29.26 mW        23.41 mW at most   15.0 mW
caerleon_roc    139.07 mW       111.26 mW at most  66.5 mW
==============  ==============  =================  ==================

Both figures are the sign-off's workload power at the typical corner, and
the top's includes its four slots.

7. Not measured
===============

The following was not measured or is left out of the figures.

- Power at the slow and fast corners, and glitch power, which the
  sign-off's activity does not contain.
- Any workload other than test=workload, whose result stream never stops
  (res_tready held high). Duty depends on the sample rate, the number of
  running slots and the interval length.
- The power of real clock gates, taken here from the root gate's table
  entry, and the change in the clock tree that gating brings. The tree
  was not rebuilt, and the timing of the gates' enables was not checked.
- The hold multiplexers that gating removes, which lie in the
  combinational logic (0.959 mW in the slot, 0.269 mW at the top).
- The slot's power inside the top. The top counts each slot with the
  slot's own run, and the slots' duties differ by less than 0.03.
- The duty of each array entry apart in the table. Entries are shown
  with the mean of their counts, which the probe report lists one by one.
