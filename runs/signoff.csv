name,figure,value
caerleon_roc,bench_dropped_samples,0
caerleon_roc,bench_map_cycles_per_sample,64
caerleon_roc,bench_restart_cycles,22
caerleon_roc,cell_area_um2,338870
caerleon_roc,core_area_um2,4.33141e+06
caerleon_roc,die_area_um2,4.36022e+06
caerleon_roc,excepted_endpoints,218
caerleon_roc,exceptions,20
caerleon_roc,hold_slack_ns,0.040218
caerleon_roc,max_delays_ns,7.142
caerleon_roc,period_ns,7.142
caerleon_roc,power_mw,67.395
caerleon_roc,setup_slack_ns,0.640341
caerleon_roc,synth_cells,10324
caerleon_roc,timed_endpoints,17923
caerleon_roc,wire_length_um,2.12382e+06
roc_slot,bench_dropped_samples,0
roc_slot,bench_map_cycles_per_sample,64
roc_slot,bench_restart_cycles,22
roc_slot,cell_area_um2,364976
roc_slot,core_area_um2,606813
roc_slot,die_area_um2,877008
roc_slot,excepted_endpoints,6
roc_slot,exceptions,6
roc_slot,hold_slack_ns,0.070812
roc_slot,max_delays_ns,3.571
roc_slot,period_ns,7.142
roc_slot,power_mw,14.8732
roc_slot,setup_slack_ns,0.862487
roc_slot,synth_cells,12240
roc_slot,timed_endpoints,19130
roc_slot,wire_length_um,1.04254e+06
