name,figure,value
rockfish_pce,bench_restore_latency_cycles,6
rockfish_pce,bench_save_cycles,3130
rockfish_pce,cell_area_um2,11250.9
rockfish_pce,core_area_um2,33283.8
rockfish_pce,die_area_um2,34297.6
rockfish_pce,excepted_endpoints,0
rockfish_pce,exceptions,1
rockfish_pce,hold_slack_ns,0.004977
rockfish_pce,period_ns,0.937
rockfish_pce,power_mw,190.865
rockfish_pce,setup_slack_ns,0.074699
rockfish_pce,synth_cells,52437
rockfish_pce,timed_endpoints,97367
rockfish_pce,wire_length_um,848123
rockfish_pce_eco,bench_restore_latency_cycles,6
rockfish_pce_eco,bench_save_cycles,3133
rockfish_pce_eco,cell_area_um2,11339.1
rockfish_pce_eco,core_area_um2,33283.8
rockfish_pce_eco,die_area_um2,34297.6
rockfish_pce_eco,excepted_endpoints,0
rockfish_pce_eco,exceptions,1
rockfish_pce_eco,hold_slack_ns,0.002205
rockfish_pce_eco,period_ns,0.937
rockfish_pce_eco,power_mw,190.988
rockfish_pce_eco,setup_slack_ns,0.042242
rockfish_pce_eco,synth_cells,52646
rockfish_pce_eco,timed_endpoints,99375
rockfish_pce_eco,wire_length_um,850519
