source flow/setup_scenes.tcl
open_design 4_place
estimate_parasitics -placement
read_constraints
set block [ord::get_db_block]

# SRAM GATES OFF THE ROOT
# Each SRAM is clocked through its own clock gate. The gates are taken off the clock net here and hung on the
# register tree once it stands, because the tree builder would give the SRAM branches a separate macro tree clocked
# well ahead of the registers. Each gate is sized to drive the 25 fF SRAM clock pin within the 60 ps clock slew
# limit at TT. The wrapper's ICGx1 gives about 270 ps at SS there, ICGx8DC about 40 ps.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]: clk is driven by [$gate getName], not by its clock gate"
    }
    [$gate findITerm CLK] disconnect
    $gate swapMaster $gate_master
    set box [[$inst findITerm clk] getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set gates [$inst getName] $gate
    lappend srams $inst
}
detailed_placement

# TREE
# Clock wires are estimated at M5's values, because clocks route on M4 to M7. The platform's clock estimate has
# over twice the resistance of M5 and would deepen the tree for nothing.
set_wire_rc -clock -layer M5
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -max_skew 20 -max_sink_slew 75 -sink_clustering_size 32
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# SPARE FLOPS
# Kept from here on, as the other spares are from placement
set_dont_touch [get_cells spare_*_flop_*]

# REGISTER ARRIVAL AT SS
# Mean over every twentieth register, for the SRAM report below
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_ss -digits 3 $pin }
    if {![regexp { r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no rising clock arrival at $pin" }
    expr {($early + $late) / 2}
}
set sum 0.0
set count 0
set seen 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[incr seen] % 20} continue
    set sum [expr {$sum + [arrival $pin]}]
    incr count
}
set mean [expr {$sum / $count}]

# LEAVES OF THE UNGATED TREE
# The walk passes buffers only and ends at clock gates. A leaf drives registers, while buffers that drive only
# clock gates stand far higher in the tree.
set leaves {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        foreach load [$out getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend leaves $inst
                break
            }
        }
        lappend pending $out
    }
}
puts "ungated tree: [llength $leaves] leaf buffers"

# SRAM GATES ON THE TREE
# Each SRAM gate gets a BUFx16f at its clock pin, driven from the input net of the nearest leaf. The gate's clock pin
# thus takes the place that the SRAM clock pin had before the gates, at the registers' depth, and the SRAM clock
# comes later by the gate's delay. A copy of the neighbouring leaf buffer clocked the SRAMs 26 to 47 ps after the
# registers' mean, which cost hold at FF against their 50 ps hold time. Repair later hangs most of them higher up the
# tree through a tap, once the data paths are buffered.
set unit [$block getDbUnitsPerMicron]
foreach inst $srams {
    set gate [dict get $gates [$inst getName]]
    set pin [$gate findITerm CLK]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect [[$best findITerm A] getNet]
    set name [string map {. _} [$inst getName]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name clock_${name} -net_name clock_${name}
    puts [format "%s: gate %s beside %s, %.1f um away" [$inst getName] [$gate getName] [$best getName] \
        [expr {double($best_distance) / $unit}]]
}

# LEGALISATION
detailed_placement
check_placement
global_connect

# TIMING AFTER THE TREE
# Sourcing the constraints again moves the port budgets to the tree's mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_clock_skew
foreach inst $srams {
    set pin [$inst getName]/clk
    set gate_pin [[dict get $gates [$inst getName]] getName]/CLK
    puts [format "%s: clock at %.1f ps, its gate at %.1f ps, registers' mean %.1f ps at SS" $pin [arrival $pin] \
        [arrival $gate_pin] $mean]
}
report_stage 5_1_cts

write_db $build/5_1_cts.odb
write_def $build/5_1_cts.def
