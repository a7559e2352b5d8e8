set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set work $::env(VIEWS_WORK)
set_thread_count $::env(THREADS)
set corner [string toupper $::env(VIEW_CORNER)]
set name $::env(VIEW_NAME)

read_db $build/6_final.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# ABSTRACT
# Written by the SS session only, because the LEF does not depend on the corner. All layers in use come out
# blocked over the whole outline, M8 and M9 included.
# The M8 straps are listed here, and finish_views.py rewrites the obstructions from them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $work/$name.lef
    set stream [open $work/m8_straps.txt w]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                puts $stream [format "%s %.3f %.3f %.3f %.3f" [$net getName] \
                    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
                    [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
            }
        }
    }
    close $stream
}

# ONE CORNER A SESSION
# With several corners loaded the fast model took the slow clock-to-output, which hides hold at the level above.
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# TIMING MODEL
# The constraints come without driving cells, which write_timing_model would otherwise count into each arc. The
# parasitics are OpenROAD's extraction, as in sign-off, because the router's own reads about 16% more capacitance.
read_spef $build/6_extracted.spef
# As in sign-off, the port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $work/func.sdc
set_propagated_clock [all_clocks]
set library ${name}_[string tolower $corner]
write_timing_model -library_name $library $work/$library.lib

# PORTS ON SRAM PATHS
# The SRAM has a typical view only, so an arc that passes one is an estimate at this corner.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_clocks [get_pins -of_objects $srams -filter "name == clk"]
set stream [open $work/${library}_sram_ports.txt w]
foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -to $sram_inputs -path_delay min_max]
    } else {
        set paths [find_timing_paths -from $sram_clocks -to $port -path_delay min_max]
    }
    if {[llength $paths]} { puts $stream [get_full_name $port] }
}
close $stream

# CLOCK FIGURES
# Rising edge at each register, midway between early and late, for the integration notes
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp { r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
    }
}
set arrivals [lsort -real $arrivals]
puts [format "clock arrival at %d registers: least %.1f ps, mean %.1f ps, most %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
puts [format "mean clock arrival of the port budgets: %.1f ps" [mean_clock_arrival clk]]
