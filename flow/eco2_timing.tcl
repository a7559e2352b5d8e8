source flow/setup_scenes.tcl
set eco $::env(ECO2_DIR)
set build $eco
set stage $::env(ECO2_TIMING_STAGE)
open_design $stage
set ::clock_tree_built 1

# EXTRACTED WIRING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$stage.spef
read_spef $eco/$stage.spef
read_constraints

# ENDPOINTS
# Every endpoint's worst slack in each scene, and the clock arrival of every flop, for the comparison with the start
set stream [open $eco/${stage}_endpoints.tsv w]
foreach {scene delay} {func_ss max scan_shift_ss max func_ff min scan_shift_ff min} {
    foreach end [find_timing_paths -path_delay $delay -scene $scene -group_path_count 10000000 -endpoint_path_count 1] {
        puts $stream [format "%s\t%s\t%.3f" $scene [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
}
close $stream

proc late_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp { r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    return $late
}

# The tree nets and gates above a clock pin, up to the port
proc tree_path {net} {
    set nets {}
    while {$net ne "NULL" && [llength $nets] < 64} {
        lappend nets [string map {\\ ""} [$net getName]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            lappend nets gate:[string map {\\ ""} [$inst getName]]
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    join $nets ,
}

set stream [open $eco/${stage}_clocks.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master] && ![string match ICG* $master]} continue
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f" [string map {\\ ""} $name] $master [tree_path $net] \
        [late_arrival $name/CLK func_ss] [late_arrival $name/CLK func_ff]]
}
close $stream
report_stage $stage
