source flow/setup.tcl
read_db $build/2_scan.odb

# SLICED REGISTERS
source $build/slices.tcl

write_db $build/3_slices.odb
write_def $build/3_slices.def
