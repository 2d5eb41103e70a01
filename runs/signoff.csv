name,figure,value
caerleon_roc,bench_dropped_samples,0
caerleon_roc,bench_map_cycles_per_sample,64
caerleon_roc,bench_restart_cycles,22
caerleon_roc,cell_area_um2,340695
caerleon_roc,core_area_um2,4.33141e+06
caerleon_roc,die_area_um2,4.36022e+06
caerleon_roc,excepted_endpoints,230
caerleon_roc,exceptions,22
caerleon_roc,hold_slack_ns,0.10525
caerleon_roc,max_delays_ns,27.142
caerleon_roc,period_ns,7.142
caerleon_roc,power_mw,64.7739
caerleon_roc,setup_slack_ns,0.711955
caerleon_roc,synth_cells,10555
caerleon_roc,timed_endpoints,18005
caerleon_roc,wire_length_um,2.13635e+06
caerleon_roc_eco,bench_dropped_samples,0
caerleon_roc_eco,bench_map_cycles_per_sample,64
caerleon_roc_eco,bench_restart_cycles,22
caerleon_roc_eco,cell_area_um2,340695
caerleon_roc_eco,core_area_um2,4.33141e+06
caerleon_roc_eco,die_area_um2,4.36022e+06
caerleon_roc_eco,excepted_endpoints,230
caerleon_roc_eco,exceptions,22
caerleon_roc_eco,hold_slack_loss_ns,-0.00025
caerleon_roc_eco,hold_slack_ns,0.10525
caerleon_roc_eco,max_delays_ns,27.142
caerleon_roc_eco,period_ns,7.142
caerleon_roc_eco,power_mw,64.9479
caerleon_roc_eco,setup_slack_loss_ns,4.5e-05
caerleon_roc_eco,setup_slack_ns,0.711955
caerleon_roc_eco,synth_cells,10555
caerleon_roc_eco,timed_endpoints,18005
caerleon_roc_eco,wire_length_um,2.13635e+06
roc_slot,bench_dropped_samples,0
roc_slot,bench_map_cycles_per_sample,64
roc_slot,bench_restart_cycles,22
roc_slot,cell_area_um2,354336
roc_slot,core_area_um2,606813
roc_slot,die_area_um2,877008
roc_slot,excepted_endpoints,12
roc_slot,exceptions,8
roc_slot,hold_slack_ns,0.090604
roc_slot,max_delays_ns,23.571
roc_slot,period_ns,7.142
roc_slot,power_mw,14.3868
roc_slot,setup_slack_ns,0.954242
roc_slot,synth_cells,12124
roc_slot,timed_endpoints,19093
roc_slot,wire_length_um,971554
roc_slot_eco,bench_dropped_samples,0
roc_slot_eco,bench_map_cycles_per_sample,64
roc_slot_eco,bench_restart_cycles,22
roc_slot_eco,cell_area_um2,355468
roc_slot_eco,core_area_um2,606813
roc_slot_eco,die_area_um2,877008
roc_slot_eco,excepted_endpoints,12
roc_slot_eco,exceptions,8
roc_slot_eco,hold_slack_loss_ns,0.000218
roc_slot_eco,hold_slack_ns,0.090382
roc_slot_eco,max_delays_ns,23.571
roc_slot_eco,period_ns,7.142
roc_slot_eco,power_mw,14.4303
roc_slot_eco,setup_slack_loss_ns,0.083184
roc_slot_eco,setup_slack_ns,0.870816
roc_slot_eco,synth_cells,12230
roc_slot_eco,timed_endpoints,19133
roc_slot_eco,wire_length_um,978211
