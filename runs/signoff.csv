name,figure,value
caerleon_roc,bench_dropped_samples,0
caerleon_roc,bench_map_cycles_per_sample,64
caerleon_roc,bench_restart_cycles,22
caerleon_roc,cell_area_um2,366106
caerleon_roc,core_area_um2,4.79698e+06
caerleon_roc,die_area_um2,4.82645e+06
caerleon_roc,excepted_endpoints,230
caerleon_roc,exceptions,22
caerleon_roc,hold_slack_ns,0.139772
caerleon_roc,max_delays_ns,27.142
caerleon_roc,period_ns,7.142
caerleon_roc,power_mw,139.068
caerleon_roc,setup_slack_ns,0.408372
caerleon_roc,synth_cells,14566
caerleon_roc,timed_endpoints,17879
caerleon_roc,wire_length_um,2.21973e+06
roc_slot,bench_dropped_samples,0
roc_slot,bench_map_cycles_per_sample,64
roc_slot,bench_restart_cycles,22
roc_slot,cell_area_um2,392014
roc_slot,core_area_um2,705216
roc_slot,die_area_um2,975672
roc_slot,excepted_endpoints,12
roc_slot,exceptions,8
roc_slot,hold_slack_ns,0.09076
roc_slot,max_delays_ns,23.571
roc_slot,period_ns,7.142
roc_slot,power_mw,29.2571
roc_slot,setup_slack_ns,0.986397
roc_slot,synth_cells,17216
roc_slot,timed_endpoints,18987
roc_slot,wire_length_um,1.13387e+06
