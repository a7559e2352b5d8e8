source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(NETLIST)
link_design hoodoo_rmd
read_sdc constraints/func.sdc

# OUTLINE
source $build/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# SRAMS
set block [ord::get_db_block]
set planned {}
foreach slot $sram_slots {
    lassign $slot label name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no SRAM instance $name for slot $label"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend planned $name
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
        error "macro [$inst getName] has no slot in the floorplan"
    }
}

# KEEP-OUTS AND TAPS
# Rows are cut one halo around each SRAM, and end caps close every row piece.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $build/pins.tcl

# POWER GRID
source flow/pdn.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
