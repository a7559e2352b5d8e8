set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(SNAPSHOT_DEF)

# Signal and clock wiring, fill and layers up to M6 hidden
set options {}
foreach group {Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $group false]
}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width $::env(SNAPSHOT_WIDTH) $::env(SNAPSHOT_PNG)
