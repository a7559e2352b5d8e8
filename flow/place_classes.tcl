source flow/setup.tcl
read_db $build/4_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# WORST PATH OF EVERY ENDPOINT
# Setup at SS in func, one line an endpoint with its worst path's start, for the summary by path class
set reports $build/reports
set stream [open $reports/place_classes_func.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    puts $stream [format "%.2f\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $stream

# OUTPUT READY
# out_ready reaches the output register's load enable and the output clock gate through one gate level.
report_checks -path_delay max -from [get_ports out_ready] -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $reports/place_out_ready.rpt
report_checks -path_delay max -from [get_ports out_ready] -to [get_pins u_packer.u_out_gate.u_icg/ENA] \
    -fields {fanout cap slew} >> $reports/place_out_ready.rpt
