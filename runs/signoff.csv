name,figure,value
hoodoo_rmd,bench_cycles,30786
hoodoo_rmd,bench_max_latency_cycles,38
hoodoo_rmd,bench_max_mid_row_latency_cycles,34
hoodoo_rmd,bench_max_row_end_latency_cycles,38
hoodoo_rmd,bench_pixels_per_kcycle,987
hoodoo_rmd,cell_area_um2,7274.68
hoodoo_rmd,core_area_um2,23025
hoodoo_rmd,die_area_um2,24354.7
hoodoo_rmd,excepted_endpoints,4
hoodoo_rmd,exceptions,5
hoodoo_rmd,hold_slack_ns,0.003727
hoodoo_rmd,max_delays_ns,0.889
hoodoo_rmd,period_ns,0.889
hoodoo_rmd,power_mw,45.6406
hoodoo_rmd,setup_slack_ns,0.023217
hoodoo_rmd,synth_cells,43262
hoodoo_rmd,timed_endpoints,42113
hoodoo_rmd,wire_length_um,320831
