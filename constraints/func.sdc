# CORE CLOCK
# The speed grade's period comes from the build or the sign-off configuration.
set period $::env(CLOCK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held low in functional mode. Its own paths, the shift paths and the clock gates' test enables are
# timed in scan_shift.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# 10% either way on the SRAM, whose only view is typical, in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RAW STREAM (north)
set_input_delay {*}$outside -max 330 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 350 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# BAYER STREAM (south)
set_input_delay {*}$outside -max 330 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 350 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# SCAN PORTS (west)
set scan_budget [expr {0.20 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET (west)
# rst_n is asynchronous to clk and enters through the two-flop synchronizer, which needs no hold check. A bound of
# one period keeps its wire to the first stage short, so that an assertion is seen within a cycle. The zero input
# delay only gives the path a start point for the bound.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
