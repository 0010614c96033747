name,figure,value
cse,bench_restore_cycles_per_register,2
cse,bench_restore_latency_cycles,3
cse,bench_save_cycles_per_register,2
cse,bench_save_latency_cycles,6
cse,cell_area_um2,11008.5
cse,core_area_um2,25741.2
cse,die_area_um2,29337.8
cse,die_aspect_ratio,1.18647
cse,excepted_endpoints,0
cse,exceptions,1
cse,hold_slack_ns,0.010908
cse,period_ns,0.943
cse,power_mw,87.9056
cse,setup_slack_ns,0.055394
cse,synth_cells,50591
cse,timed_endpoints,73370
cse,wire_length_um,883839
cse_eco,bench_restore_cycles_per_register,2
cse_eco,bench_restore_latency_cycles,3
cse_eco,bench_save_cycles_per_register,2
cse_eco,bench_save_latency_cycles,6
cse_eco,cell_area_um2,11020.7
cse_eco,core_area_um2,25741.2
cse_eco,die_area_um2,29337.8
cse_eco,die_aspect_ratio,1.18647
cse_eco,excepted_endpoints,0
cse_eco,exceptions,1
cse_eco,hold_slack_ns,0.01015
cse_eco,period_ns,0.943
cse_eco,power_mw,87.9158
cse_eco,setup_slack_ns,0.055389
cse_eco,synth_cells,50690
cse_eco,timed_endpoints,73440
cse_eco,wire_length_um,886001
