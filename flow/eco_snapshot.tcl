# PICTURE OF A METAL-ONLY CHANGE
# The changed and new nets highlighted over the cells' outlines, and the spares taken in a second colour, in the box
# that holds the changed nets' wiring. Layers, other wiring, supplies and fill are hidden. Run with -gui, offscreen.
package require json
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(ECO_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/6_final.def
set unit [[ord::get_db_block] getDbUnitsPerMicron]

set stream [open $build/changes.json]
set changes [json::json2dict [read $stream]]
close $stream
foreach name [concat [dict get $changes changed_nets] [dict get $changes new_nets]] {
    select -type Net -name $name -highlight 0
}
foreach name [dict get $changes used_spares] {
    select -type Inst -name $name -highlight 1
}

# The box of the changed nets' wiring, as the splice wrote it, and 2 um around it
set stream [open $build/eco_boxes.txt]
set box {}
while {[gets $stream line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {$box eq {}} {
        set box [list $x1 $y1 $x2 $y2]
    } else {
        set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                     [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
    }
}
close $stream
set area {}
foreach value $box step {-2 -2 2 2} {
    lappend area [expr {double($value) / $unit + $step}]
}

set options {}
foreach group {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $group false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -area $area -width $::env(SNAPSHOT_WIDTH) $::env(SNAPSHOT_PNG)
exit
