set platform $::env(FLOW_HOME)/platforms/asap7
set signoff_out $::env(SIGNOFF_OUT)
set reports $::env(REPORTS)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)

# ONE CORNER A SESSION
# The sign-off layout and its extracted parasitics of this corner, in the constraints of one mode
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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# FAILING ENDPOINTS
# Setup at SS and hold at FF, one line an endpoint with its worst path's start. With REPORT_ALL set, every
# endpoint goes to a list of its own, for the summary by class.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set tag ${mode}_$corner
set limit {-slack_max 0}
set list $reports/classes_$tag.tsv
if {[info exists ::env(REPORT_ALL)]} {
    set limit {}
    set list $reports/endpoints_$tag.tsv
}
set stream [open $list w]
set failing 0
set total 0.0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$limit] {
    set slack [get_property $path slack]
    incr failing
    set total [expr {$total + $slack}]
    puts $stream [format "%.2f\t%s\t%s" $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $stream
set worst [sta::worst_slack -$delay]
puts [format "SUMMARY %s worst %.2f ps total %.2f ps failing %d" $tag $worst $total $failing]

# WORST PATHS
# The twenty worst endpoints, with the clock latencies and pessimism removal that the breakdown needs
if {[info exists ::env(REPORT_ALL)]} {
    report_checks -path_delay $delay -from [get_ports out_ready] -fields {fanout cap slew} > $reports/out_ready_$tag.rpt
    exit
}
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -fields {input_pins} -digits 2 \
    > $reports/classes_${tag}_paths.rpt
