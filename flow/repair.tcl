source flow/setup_scenes.tcl
open_design 5_1_cts
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# SCAN ENABLE TREE
# The buffers that scan stitching gave scan_en stay as they are.
set_dont_touch [get_cells scan_en_buffer_*]

# REPAIR
# Setup first at SS in both modes, then hold at FF and SS. The margins cover the step from estimated to routed wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
report_stage 5_2_repair_placed

# LEGALISATION
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 5_2_repair

write_db $build/5_2_repair.odb
write_def $build/5_2_repair.def
