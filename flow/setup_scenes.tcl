set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
set modes {func scan_shift}

# HOLD REPAIR
# Hold repair may take the kit's HB delay cells, which the dont-use list bars everywhere else. A tool hook may
# replace this procedure.
proc repair_hold {margin} {
    unset_dont_use HB*xp67_ASAP7_75t_L
    repair_timing -hold -hold_margin $margin
    set_dont_use HB*xp67_ASAP7_75t_L
}
# HOLD REPAIR ON THE ROUTED DESIGN
# On extracted wires, within one session of incremental routing. A tool hook may replace this procedure.
proc repair_routed_hold {hold_margin setup_margin} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    global_route -start_incremental
    unset_dont_use HB*xp67_ASAP7_75t_L
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_dont_use HB*xp67_ASAP7_75t_L
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}

if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# SAVED STAGE, BOTH MODES AT SS AND FF
# The SLVT cells and their views are read as well, because repair may use them.
proc open_design {stage} {
    global platform build modes
    read_db $build/$stage.odb
    if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }

    # LIBRARIES
    foreach {corner tag} {ss SS ff FF} {
        set files {}
        foreach vt {LVT SLVT} {
            foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                               OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                               SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
                lappend files $platform/lib/NLDM/asap7sc7p5t_$group
            }
        }
        # The SRAM's typical view serves both corners under larger derates.
        lappend files $platform/lib/NLDM/fakeram_256x64.lib
        set ::corner_libraries($corner) $files
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib

    # MODES AND SCENES
    foreach mode $modes {
        set_mode $mode
        foreach corner {ss ff} {
            define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
        }
    }

    # CELLS KEPT OUT OF REPAIR
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

    source $platform/setRC.tcl
}

# CONSTRAINTS OF BOTH MODES
# Once the tree is built, the port budgets count from its mean arrival, which the SDC measures on the
# parasitics of the session. Estimate or extract them before calling this.
proc read_constraints {} {
    global modes
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# STAGE REPORT
proc report_stage {stage} {
    global build
    file mkdir $build/reports
    set stream [open $build/reports/$stage.rpt w]
    foreach scene {func_ss func_ff scan_shift_ss scan_shift_ff} {
        set line [format "%-14s setup %8.1f ps  TNS %9.1f ps  hold %7.1f ps  TNS %8.1f ps" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        puts $line
        puts $stream $line
    }
    set cells 0
    set fast 0
    set area 0.0
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
    }
    set line [format "cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $fast [expr {100.0 * $fast / $cells}]]
    puts $line
    puts $stream $line
    close $stream
    if {$fast > 0.35 * $cells} { error "SLVT takes [expr {100 * $fast / $cells}]% of the cells, over 35%" }
}
