name,figure,value
cse,bench_restore_cycles_per_register,2
cse,bench_restore_latency_cycles,3
cse,bench_save_cycles_per_register,2
cse,bench_save_latency_cycles,6
cse,cell_area_um2,11114.8
cse,core_area_um2,25741.2
cse,die_area_um2,29337.8
cse,die_aspect_ratio,1.18647
cse,excepted_endpoints,0
cse,exceptions,1
cse,hold_slack_ns,0.009612
cse,period_ns,0.943
cse,power_mw,88.7421
cse,setup_slack_ns,0.150475
cse,synth_cells,50218
cse,timed_endpoints,73440
cse,wire_length_um,918922
cse_1200mhz,bench_restore_cycles_per_register,2
cse_1200mhz,bench_restore_latency_cycles,3
cse_1200mhz,bench_save_cycles_per_register,2
cse_1200mhz,bench_save_latency_cycles,6
cse_1200mhz,cell_area_um2,11114.8
cse_1200mhz,core_area_um2,25741.2
cse_1200mhz,die_area_um2,29337.8
cse_1200mhz,die_aspect_ratio,1.18647
cse_1200mhz,excepted_endpoints,0
cse_1200mhz,exceptions,1
cse_1200mhz,hold_slack_ns,0.009612
cse_1200mhz,period_ns,0.833
cse_1200mhz,power_mw,100.246
cse_1200mhz,setup_slack_ns,0.040475
cse_1200mhz,synth_cells,50218
cse_1200mhz,timed_endpoints,73440
cse_1200mhz,wire_length_um,918922
cse_metal,bench_restore_cycles_per_register,2
cse_metal,bench_restore_latency_cycles,3
cse_metal,bench_save_cycles_per_register,2
cse_metal,bench_save_latency_cycles,6
cse_metal,cell_area_um2,11114.8
cse_metal,core_area_um2,25741.2
cse_metal,die_area_um2,29337.8
cse_metal,die_aspect_ratio,1.18647
cse_metal,excepted_endpoints,0
cse_metal,exceptions,1
cse_metal,hold_slack_ns,0.009612
cse_metal,period_ns,0.943
cse_metal,power_mw,88.7422
cse_metal,setup_slack_ns,0.150955
cse_metal,synth_cells,50224
cse_metal,timed_endpoints,73440
cse_metal,wire_length_um,919035
cse_metal_1200mhz,bench_restore_cycles_per_register,2
cse_metal_1200mhz,bench_restore_latency_cycles,3
cse_metal_1200mhz,bench_save_cycles_per_register,2
cse_metal_1200mhz,bench_save_latency_cycles,6
cse_metal_1200mhz,cell_area_um2,11114.8
cse_metal_1200mhz,core_area_um2,25741.2
cse_metal_1200mhz,die_area_um2,29337.8
cse_metal_1200mhz,die_aspect_ratio,1.18647
cse_metal_1200mhz,excepted_endpoints,0
cse_metal_1200mhz,exceptions,1
cse_metal_1200mhz,hold_slack_ns,0.009612
cse_metal_1200mhz,period_ns,0.833
cse_metal_1200mhz,power_mw,100.246
cse_metal_1200mhz,setup_slack_ns,0.040955
cse_metal_1200mhz,synth_cells,50224
cse_metal_1200mhz,timed_endpoints,73440
cse_metal_1200mhz,wire_length_um,919035
