source flow/setup_scenes.tcl
open_design 6_2_route
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# ROUTED HOLD
# Detailed routing took up to 7 ps of hold from the short hops between clock gates that repair on global routes had
# left at its 10 ps margin. Endpoints under eco_hold_margin at FF on extracted wires get delay cells, and only
# their nets are routed again. Setup at SS keeps the margin of the last repair.
set eco_hold_margin 6
set eco_setup_margin 5
repair_routed_hold $eco_hold_margin $eco_setup_margin
check_placement
global_connect

write_db $build/6_3_eco.odb
write_def $build/6_3_eco.def

# ROUTED TIMING
# Extraction comes after the writes above, because it drops the router's patches from the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_eco.spef
read_spef $build/6_3_eco.spef
read_constraints
report_stage 6_3_eco
