source flow/setup.tcl
read_db $build/1_floorplan.odb

# SCAN FLOPS
# Each flop becomes the scan flop of its drive. Both store QN and keep the data polarity. Because the scan twin
# has more pins, the instance is created again under the same name. SE and SI are connected at stitching, to keep
# the scan enable from pulling placement.
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set twin [$db findMaster [dict get $twins $master]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    incr swapped
}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops"
global_connect

write_db $build/2_scan.odb
write_def $build/2_scan.def
