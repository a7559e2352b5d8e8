source flow/setup.tcl
read_db $build/3_slices.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# SPARE CELLS
# Added after stitching, so that the spare flops stay off the chains
source flow/spares.tcl

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
