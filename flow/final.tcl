source flow/setup_scenes.tcl
open_design 6_3_eco
set ::clock_tree_built 1

# FILL
# No decaps, because their M1 could break spacing to the routed wires. Each threshold voltage has its own
# fillers to keep the implant continuous beside SLVT cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ROUTED TIMING
# Extraction comes after the writes above, because it drops the router's patches from the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_constraints
report_stage 6_final
report_clock_skew
report_checks -path_delay max -scene func_ss -group_path_count 5 > $build/reports/6_final_setup.rpt
report_checks -path_delay min -scene func_ff -group_path_count 5 > $build/reports/6_final_hold.rpt
