name,figure,value
hoodoo_rmd,bench_cycles,30786
hoodoo_rmd,bench_max_latency_cycles,38
hoodoo_rmd,bench_max_mid_row_latency_cycles,34
hoodoo_rmd,bench_max_row_end_latency_cycles,38
hoodoo_rmd,bench_pixels_per_kcycle,987
hoodoo_rmd,cell_area_um2,7285.57
hoodoo_rmd,core_area_um2,23025
hoodoo_rmd,die_area_um2,24354.7
hoodoo_rmd,excepted_endpoints,4
hoodoo_rmd,exceptions,5
hoodoo_rmd,hold_slack_ns,0.005556
hoodoo_rmd,max_delays_ns,0.889
hoodoo_rmd,period_ns,0.889
hoodoo_rmd,power_mw,52.8357
hoodoo_rmd,setup_slack_ns,0.030361
hoodoo_rmd,synth_cells,42872
hoodoo_rmd,timed_endpoints,42137
hoodoo_rmd,wire_length_um,325044
hoodoo_rmd,workload_power_mw,28.8357
