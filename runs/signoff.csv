name,figure,value
cse,bench_restore_cycles_per_register,2
cse,bench_restore_latency_cycles,3
cse,bench_save_cycles_per_register,2
cse,bench_save_latency_cycles,6
cse,cell_area_um2,10490.5
cse,core_area_um2,23547.9
cse,die_area_um2,26994.6
cse,die_aspect_ratio,1.19784
cse,excepted_endpoints,0
cse,exceptions,1
cse,hold_slack_ns,0.007814
cse,period_ns,0.943
cse,power_mw,88.2592
cse,setup_slack_ns,0.139642
cse,synth_cells,50798
cse,timed_endpoints,73440
cse,wire_length_um,893764
cse_1200mhz,bench_restore_cycles_per_register,2
cse_1200mhz,bench_restore_latency_cycles,3
cse_1200mhz,bench_save_cycles_per_register,2
cse_1200mhz,bench_save_latency_cycles,6
cse_1200mhz,cell_area_um2,10490.5
cse_1200mhz,core_area_um2,23547.9
cse_1200mhz,die_area_um2,26994.6
cse_1200mhz,die_aspect_ratio,1.19784
cse_1200mhz,excepted_endpoints,0
cse_1200mhz,exceptions,1
cse_1200mhz,hold_slack_ns,0.007814
cse_1200mhz,period_ns,0.833
cse_1200mhz,power_mw,99.6983
cse_1200mhz,setup_slack_ns,0.029642
cse_1200mhz,synth_cells,50798
cse_1200mhz,timed_endpoints,73440
cse_1200mhz,wire_length_um,893764
