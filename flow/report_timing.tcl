source flow/setup.tcl
read_db $build/4_place.odb
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# SETUP AND HOLD AT SS
set report $build/reports/place_$mode.rpt
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "mode $mode, corner SS (0.63 V, 100 C), derates of the SDC, placed, ideal clocks, wires estimated from placement"
puts $stream "setup worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $stream "hold worst slack [format %.1f [sta::worst_slack -min]] ps, total negative slack [format %.1f [sta::total_negative_slack -min]] ps"
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# CONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock >> $build/reports/place_${mode}_checks.rpt
