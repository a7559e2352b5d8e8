name,figure,value
hoodoo_rmd,bench_cycles,30784
hoodoo_rmd,bench_max_latency_cycles,36
hoodoo_rmd,bench_max_mid_row_latency_cycles,32
hoodoo_rmd,bench_max_row_end_latency_cycles,36
hoodoo_rmd,bench_pixels_per_kcycle,987
hoodoo_rmd,cell_area_um2,7244.58
hoodoo_rmd,core_area_um2,23025
hoodoo_rmd,die_area_um2,24354.7
hoodoo_rmd,excepted_endpoints,4
hoodoo_rmd,exceptions,5
hoodoo_rmd,hold_slack_ns,0.006078
hoodoo_rmd,max_delays_ns,0.889
hoodoo_rmd,period_ns,0.889
hoodoo_rmd,power_mw,52.6829
hoodoo_rmd,setup_slack_ns,0.035848
hoodoo_rmd,synth_cells,42729
hoodoo_rmd,timed_endpoints,42390
hoodoo_rmd,wire_length_um,321694
hoodoo_rmd,workload_power_mw,28.6829
hoodoo_rmd_1200,bench_cycles,30784
hoodoo_rmd_1200,bench_max_latency_cycles,36
hoodoo_rmd_1200,bench_max_mid_row_latency_cycles,32
hoodoo_rmd_1200,bench_max_row_end_latency_cycles,36
hoodoo_rmd_1200,bench_pixels_per_kcycle,987
hoodoo_rmd_1200,cell_area_um2,7386.43
hoodoo_rmd_1200,core_area_um2,23025
hoodoo_rmd_1200,die_area_um2,24354.7
hoodoo_rmd_1200,excepted_endpoints,4
hoodoo_rmd_1200,exceptions,5
hoodoo_rmd_1200,hold_slack_ns,0.004978
hoodoo_rmd_1200,max_delays_ns,0.833
hoodoo_rmd_1200,period_ns,0.833
hoodoo_rmd_1200,power_mw,56.3977
hoodoo_rmd_1200,setup_slack_ns,0.014118
hoodoo_rmd_1200,synth_cells,43737
hoodoo_rmd_1200,timed_endpoints,42390
hoodoo_rmd_1200,wire_length_um,326510
hoodoo_rmd_1200,workload_power_mw,30.7977
hoodoo_rmd_1200_eco1,bench_cycles,30784
hoodoo_rmd_1200_eco1,bench_max_latency_cycles,36
hoodoo_rmd_1200_eco1,bench_max_mid_row_latency_cycles,32
hoodoo_rmd_1200_eco1,bench_max_row_end_latency_cycles,36
hoodoo_rmd_1200_eco1,bench_pixels_per_kcycle,987
hoodoo_rmd_1200_eco1,cell_area_um2,7386.43
hoodoo_rmd_1200_eco1,core_area_um2,23025
hoodoo_rmd_1200_eco1,die_area_um2,24354.7
hoodoo_rmd_1200_eco1,excepted_endpoints,4
hoodoo_rmd_1200_eco1,exceptions,5
hoodoo_rmd_1200_eco1,hold_slack_ns,0.004978
hoodoo_rmd_1200_eco1,max_delays_ns,0.833
hoodoo_rmd_1200_eco1,period_ns,0.833
hoodoo_rmd_1200_eco1,power_mw,56.3979
hoodoo_rmd_1200_eco1,setup_slack_ns,0.014118
hoodoo_rmd_1200_eco1,synth_cells,43772
hoodoo_rmd_1200_eco1,timed_endpoints,42390
hoodoo_rmd_1200_eco1,wire_length_um,326550
hoodoo_rmd_1200_eco1,workload_power_mw,30.7979
hoodoo_rmd_1200_eco2,bench_cycles,30784
hoodoo_rmd_1200_eco2,bench_max_latency_cycles,36
hoodoo_rmd_1200_eco2,bench_max_mid_row_latency_cycles,32
hoodoo_rmd_1200_eco2,bench_max_row_end_latency_cycles,36
hoodoo_rmd_1200_eco2,bench_pixels_per_kcycle,987
hoodoo_rmd_1200_eco2,cell_area_um2,7529.83
hoodoo_rmd_1200_eco2,core_area_um2,23025
hoodoo_rmd_1200_eco2,die_area_um2,24354.7
hoodoo_rmd_1200_eco2,excepted_endpoints,4
hoodoo_rmd_1200_eco2,exceptions,5
hoodoo_rmd_1200_eco2,hold_slack_ns,0.003497
hoodoo_rmd_1200_eco2,max_delays_ns,0.833
hoodoo_rmd_1200_eco2,period_ns,0.833
hoodoo_rmd_1200_eco2,power_mw,57.2359
hoodoo_rmd_1200_eco2,setup_slack_ns,0.01871
hoodoo_rmd_1200_eco2,synth_cells,44418
hoodoo_rmd_1200_eco2,timed_endpoints,42545
hoodoo_rmd_1200_eco2,wire_length_um,329907
hoodoo_rmd_1200_eco2,workload_power_mw,31.6359
hoodoo_rmd_compact,bench_cycles,30784
hoodoo_rmd_compact,bench_max_latency_cycles,36
hoodoo_rmd_compact,bench_max_mid_row_latency_cycles,32
hoodoo_rmd_compact,bench_max_row_end_latency_cycles,36
hoodoo_rmd_compact,bench_pixels_per_kcycle,987
hoodoo_rmd_compact,cell_area_um2,7246.16
hoodoo_rmd_compact,core_area_um2,19110.3
hoodoo_rmd_compact,die_area_um2,20323.4
hoodoo_rmd_compact,excepted_endpoints,4
hoodoo_rmd_compact,exceptions,5
hoodoo_rmd_compact,hold_slack_ns,0.006539
hoodoo_rmd_compact,max_delays_ns,0.889
hoodoo_rmd_compact,period_ns,0.889
hoodoo_rmd_compact,power_mw,52.7063
hoodoo_rmd_compact,setup_slack_ns,0.02111
hoodoo_rmd_compact,synth_cells,42854
hoodoo_rmd_compact,timed_endpoints,42390
hoodoo_rmd_compact,wire_length_um,305492
hoodoo_rmd_compact,workload_power_mw,28.7063
hoodoo_rmd_eco1,bench_cycles,30784
hoodoo_rmd_eco1,bench_max_latency_cycles,36
hoodoo_rmd_eco1,bench_max_mid_row_latency_cycles,32
hoodoo_rmd_eco1,bench_max_row_end_latency_cycles,36
hoodoo_rmd_eco1,bench_pixels_per_kcycle,987
hoodoo_rmd_eco1,cell_area_um2,7244.58
hoodoo_rmd_eco1,core_area_um2,23025
hoodoo_rmd_eco1,die_area_um2,24354.7
hoodoo_rmd_eco1,excepted_endpoints,4
hoodoo_rmd_eco1,exceptions,5
hoodoo_rmd_eco1,hold_slack_ns,0.006078
hoodoo_rmd_eco1,max_delays_ns,0.889
hoodoo_rmd_eco1,period_ns,0.889
hoodoo_rmd_eco1,power_mw,52.6832
hoodoo_rmd_eco1,setup_slack_ns,0.035848
hoodoo_rmd_eco1,synth_cells,42854
hoodoo_rmd_eco1,timed_endpoints,42390
hoodoo_rmd_eco1,wire_length_um,321776
hoodoo_rmd_eco1,workload_power_mw,28.6832
hoodoo_rmd_eco2,bench_cycles,30784
hoodoo_rmd_eco2,bench_max_latency_cycles,36
hoodoo_rmd_eco2,bench_max_mid_row_latency_cycles,32
hoodoo_rmd_eco2,bench_max_row_end_latency_cycles,36
hoodoo_rmd_eco2,bench_pixels_per_kcycle,987
hoodoo_rmd_eco2,cell_area_um2,7329.32
hoodoo_rmd_eco2,core_area_um2,23025
hoodoo_rmd_eco2,die_area_um2,24354.7
hoodoo_rmd_eco2,excepted_endpoints,4
hoodoo_rmd_eco2,exceptions,5
hoodoo_rmd_eco2,hold_slack_ns,0.004635
hoodoo_rmd_eco2,max_delays_ns,0.889
hoodoo_rmd_eco2,period_ns,0.889
hoodoo_rmd_eco2,power_mw,52.7849
hoodoo_rmd_eco2,setup_slack_ns,0.021688
hoodoo_rmd_eco2,synth_cells,42811
hoodoo_rmd_eco2,timed_endpoints,42545
hoodoo_rmd_eco2,wire_length_um,321508
hoodoo_rmd_eco2,workload_power_mw,28.7849
hoodoo_rmd_x2,bench_cycles,15739
hoodoo_rmd_x2,bench_max_latency_cycles,35
hoodoo_rmd_x2,bench_max_mid_row_latency_cycles,35
hoodoo_rmd_x2,bench_max_row_end_latency_cycles,34
hoodoo_rmd_x2,bench_pixels_per_kcycle,1975
hoodoo_rmd_x2,cell_area_um2,10187.1
hoodoo_rmd_x2,core_area_um2,28022.8
hoodoo_rmd_x2,die_area_um2,29487.8
hoodoo_rmd_x2,excepted_endpoints,4
hoodoo_rmd_x2,exceptions,5
hoodoo_rmd_x2,hold_slack_ns,0.005315
hoodoo_rmd_x2,max_delays_ns,0.889
hoodoo_rmd_x2,period_ns,0.889
hoodoo_rmd_x2,power_mw,73.7273
hoodoo_rmd_x2,setup_slack_ns,0.024104
hoodoo_rmd_x2,synth_cells,63045
hoodoo_rmd_x2,timed_endpoints,54150
hoodoo_rmd_x2,wire_length_um,435903
hoodoo_rmd_x2,workload_power_mw,49.7273
