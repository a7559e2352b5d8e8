set platform $::env(FLOW_HOME)/platforms/asap7
set signoff_out $::env(SIGNOFF_OUT)
set reports $::env(REPORTS)
set corner $::env(REPORT_CORNER)

# ONE CORNER A SESSION
# The sign-off layout and its extracted parasitics of this corner, in the scan_shift constraints
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $signoff_out/layout/final.odb
read_spef $signoff_out/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]

# SCAN ENABLE ENDPOINTS
# Every scan flop's SE pin and every clock gate's test enable, as the netlist connects them
set flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
if {![llength $flop_enables] || ![llength $gate_enables]} {
    error "no scan enable pins found: [llength $flop_enables] on scan flops, [llength $gate_enables] on clock gates"
}

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
file mkdir $reports
set stream [open $reports/scan_enable_$corner.rpt w]
puts $stream "scan_en in scan_shift at $corner, $check, extracted parasitics of the sign-off layout"
foreach {kind pins} [list "scan flop SE" $flop_enables "clock gate SE" $gate_enables] {
    set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay \
        -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] != [llength $pins]} {
        error "$kind: [llength $ends] of [llength $pins] pins have a timed path from scan_en"
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0]
    set line [format "%-14s %5d pins timed, worst %s slack %7.1f ps at %s" $kind [llength $pins] $check \
        [expr {[lindex $worst 0] * 1e12}] [get_full_name [[lindex $worst 1] pin]]]
    puts $line
    puts $stream $line
}
close $stream
report_checks -from [get_ports scan_en] -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/scan_enable_${corner}_path.rpt
