set platform $::env(FLOW_HOME)/platforms/asap7
set signoff_out $::env(SIGNOFF_OUT)
set reports $::env(REPORTS)
set corner $::env(REPORT_CORNER)
set label $::env(REPORT_LABEL)
set nets $::env(REPORT_NETS)

# ONE CORNER A SESSION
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

proc worst {selection} {
    global delay
    set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return [list "-" "-"] }
    set end [lindex $ends 0]
    return [list [format %.1f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]]]
}

# TAPPED NETS AND THE COUNTER
# Each net's worst path passes its driver. The counter's paths end at its eight registers.
file mkdir $reports
set stream [open $reports/eco_${label}_$corner.rpt w]
puts $stream "$label: worst $check slack at $corner in func, ps, extracted parasitics of the sign-off layout"
puts $stream [format "%-28s %9s  %s" net slack endpoint]
foreach net $nets {
    set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] != 1} { error "$net has [llength $drivers] drivers" }
    lassign [worst [list -through $drivers]] slack end
    puts $stream [format "%-28s %9s  %s" $net $slack $end]
}
set counter [get_pins -of_objects [get_cells u_decoder.unexpected_q*] -filter "name == D"]
if {[llength $counter] != 8} { error "[llength $counter] counter register inputs found, 8 expected" }
lassign [worst [list -to $counter]] slack end
puts $stream [format "%-28s %9s  %s" "counter (8 registers)" $slack $end]
close $stream
puts "SUMMARY $label $corner"
