source flow/setup_scenes.tcl
open_design 6_1_groute

# GUIDES
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $build/6_1_groute.guide

# DETAILED ROUTE
file mkdir $build/reports
detailed_route -output_drc $build/reports/6_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $build/6_2_route.odb
write_def $build/6_2_route.def
