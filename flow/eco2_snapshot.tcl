# PICTURE OF THE FUNCTIONAL CHANGE
# The rerouted and new nets highlighted over the cells' outlines, and the new cells in a second colour, over the whole
# outline. Layers, other wiring, supplies and fill are hidden. Run with -gui, offscreen.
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

foreach name [dict keys [dict get $changes cells_added]] {
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    select -type Inst -name [$inst getName] -highlight 1
}

# The whole outline, so that the change is seen where it sits in the block
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $unit}] [expr {double([$die yMin]) / $unit}] \
    [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]

set options {}
foreach group {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $group false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -area $area -width $::env(SNAPSHOT_WIDTH) $::env(SNAPSHOT_PNG)
exit
