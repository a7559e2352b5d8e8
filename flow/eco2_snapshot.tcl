# PICTURE OF THE FUNCTIONAL CHANGE
# The rerouted and new nets highlighted over the cells' outlines, and the new cells in a second colour, in the box
# that holds the new cells and the changed wiring. Layers, other wiring, supplies and fill are hidden. Run with -gui,
# offscreen.
package require json
set platform $::env(FLOW_HOME)/platforms/asap7
set eco $::env(ECO2_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(SNAPSHOT_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set stream [open $eco/changes.json]
set changes [json::json2dict [read $stream]]
close $stream
foreach name [concat [dict get $changes changed_nets] [dict get $changes new_nets]] {
    select -type Net -name [string map [list "\[" "\\\[" "\]" "\\\]"] $name] -highlight 0
}

# The box of the new cells, and of the changed wiring where a splice wrote it, and 2 um around it
set box {}
proc extend {x1 y1 x2 y2} {
    global box
    if {$box eq {}} {
        set box [list $x1 $y1 $x2 $y2]
    } else {
        set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                     [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
    }
}
foreach name [dict keys [dict get $changes cells_added]] {
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    select -type Inst -name [$inst getName] -highlight 1
    set bbox [$inst getBBox]
    extend [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}
if {[file exists $eco/eco_boxes.txt]} {
    set stream [open $eco/eco_boxes.txt]
    while {[gets $stream line] >= 0} {
        extend {*}[lrange $line 1 4]
    }
    close $stream
}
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
