source flow/setup_scenes.tcl
open_design 5_2_repair
set ::clock_tree_built 1

# LAYERS
# Signals take M2 to M7, with M1 for pin access only. Clocks keep off M2 and M3, where the cells' pins crowd.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_report_file $build/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_stage 6_1_groute_before_repair

# REPAIR ON ROUTED WIRES
# The hold margin covers the change from global routes to extracted wires, up to 12 ps at registers and 24 ps at
# SRAM inputs.
repair_design
repair_timing -setup -setup_margin 5
repair_hold 10
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The kit's LEF has no antenna rules yet. The check stays for a LEF that has them.
check_antennas
repair_antennas -jumper_only

estimate_parasitics -global_routing
report_stage 6_1_groute

write_db $build/6_1_groute.odb
write_def $build/6_1_groute.def
write_guides $build/6_1_groute.guide
