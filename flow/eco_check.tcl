set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(ECO_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/6_final.def
set block [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]

# DESIGN RULES AROUND THE CHANGED NETS
# Every net is a regular net here, as in the layout, so the router's check sees the held wiring as it is.
set stream [open $build/eco_boxes.txt]
set number 0
while {[gets $stream line] >= 0} {
    lassign $line name x1 y1 x2 y2
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
        -output_file $build/eco_check_$number.rpt
    incr number
}
close $stream
puts "eco_check: $number nets checked"
