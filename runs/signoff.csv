name,figure,value
hoodoo_rmd,bench_cycles,15687
hoodoo_rmd,bench_max_latency_cycles,37
hoodoo_rmd,bench_pixels_per_kcycle,1980
hoodoo_rmd,cell_area_um2,10520.2
hoodoo_rmd,core_area_um2,28022.8
hoodoo_rmd,die_area_um2,29487.8
hoodoo_rmd,excepted_endpoints,4
hoodoo_rmd,exceptions,6
hoodoo_rmd,hold_slack_ns,0.006837
hoodoo_rmd,max_delays_ns,0.889
hoodoo_rmd,period_ns,0.889
hoodoo_rmd,power_mw,60.4867
hoodoo_rmd,setup_slack_ns,0.031167
hoodoo_rmd,synth_cells,62417
hoodoo_rmd,timed_endpoints,43552
hoodoo_rmd,wire_length_um,441386
