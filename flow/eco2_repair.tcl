source flow/setup_scenes.tcl
set eco $::env(ECO2_DIR)
set build $eco

# ROUTE OF THE CHANGED NETS
# The session starts from a DEF, so the incremental session has no record of the nets that the change left without
# wiring. Once it is open, one pin of each such net is connected again, which records the net as changed.
proc record_unrouted_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Incremental global route and detailed route of the nets left without wiring. A tool hook may replace this.
proc route_changed_nets {} {
    global_route -start_incremental
    record_unrouted_nets
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}

# REPAIR OF THE ROUTED CHANGE
# Slew and capacitance, then setup at SS and hold at FF on extracted wires, in one incremental session.
# A tool hook may replace this.
proc repair_routed_change {hold_margin setup_margin} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}

if {[info exists ::env(ECO2_HOOKS)]} {
    source $::env(ECO2_HOOKS)
}
open_design branched
set ::clock_tree_built 1
set block [ord::get_db_block]

# ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
route_changed_nets
read_constraints

# REPAIR
# The repair touches only the new cells and the nets that they drive or read. Every start cell and every other net is
# dont_touch, so that no start endpoint is padded or buffered, and every start cell is LOCKED, so that legalising the
# repair's cells moves none of them. The new cells are those of the edit and the tap buffers.
set is_new [dict create]
foreach file {edit.txt clock_taps.txt} {
    set stream [open $eco/$file]
    foreach line [split [read $stream] \n] {
        set words [split $line \t]
        switch [lindex $words 0] {
            cell - flop { dict set is_new [lindex $words 1] 1 }
            tap { dict set is_new [lindex $words 3] 1 }
        }
    }
    close $stream
}
set open_nets [dict create]
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [string map {\\ ""} [$inst getName]]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set open_nets [$iterm getNet] 1 }
        }
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
        $inst setDoNotTouch 1
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets $net]} { $net setDoNotTouch 1 }
}

# The copied cones come without synthesis's buffers, so slew and capacitance are repaired too, then setup at SS and
# hold at FF with the margins of the flow's routed repair.
repair_routed_change 6 5
foreach {inst status} $statuses { $inst setPlacementStatus $status }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
write_def $eco/routed.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco2_finished
report_checks -path_delay max -scene func_ss -group_path_count 3 -fields {fanout cap slew} > $eco/setup.rpt
report_checks -path_delay min -scene func_ff -group_path_count 3 > $eco/hold.rpt
