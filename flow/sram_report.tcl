set platform $::env(FLOW_HOME)/platforms/asap7
set signoff_out $::env(SIGNOFF_OUT)
set reports $::env(REPORTS)
set corner $::env(REPORT_CORNER)

# ONE CORNER A SESSION
# The sign-off layout and its extracted parasitics of this corner, in the func constraints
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

# PATHS OF EACH SRAM
# Read paths start at the macro clock and pass its outputs. Input paths end at its pins. Enable paths end at the
# enable of the clock gate that drives its clock pin, through tap buffers, where there is one.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

proc worst {selection} {
    global delay
    set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return [list "" ""] }
    set end [lindex $ends 0]
    return [list [format %.1f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]]]
}

proc clock_gate {pin} {
    while 1 {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $drivers]} { return "" }
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { return $cell }
        if {![string match BUF* $master]} { return "" }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

file mkdir $reports
set stream [open $reports/sram_$corner.rpt w]
puts $stream "SRAM paths in func at $corner, $check slack in ps, extracted parasitics of the sign-off layout"
puts $stream [format "%-28s %9s %9s %9s %8s %8s  %s" SRAM read input enable "clk ps" "slew ps" "clock driver"]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 8} { error "[llength $srams] SRAMs found, 8 expected" }
foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/clk]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    lassign [worst [list -through $outputs]] read read_end
    lassign [worst [list -to $inputs]] input input_end
    set gate [clock_gate $clock_pin]
    set enable "-"
    set enable_end ""
    if {$gate ne ""} {
        lassign [worst [list -to [get_pins [get_full_name $gate]/ENA]]] enable enable_end
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set slew [get_property $clock_pin slew_max_rise]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set line [format "%-28s %9s %9s %9s %8.1f %8.1f  %s" $name $read $input $enable $arrival \
        $slew "[get_property $driver ref_name] [get_full_name $driver]"]
    puts $line
    puts $stream $line
    foreach {kind end} [list read $read_end input $input_end enable $enable_end] {
        if {$end ne ""} { puts $stream "    worst $kind path ends at $end" }
    }
}
close $stream
report_checks -through [get_pins -of_objects $srams -filter "direction == output"] -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/sram_read_${corner}_path.rpt
report_checks -to [get_pins -of_objects $srams -filter "direction == input && name != clk"] -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/sram_input_${corner}_path.rpt
