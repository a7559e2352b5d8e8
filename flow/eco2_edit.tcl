set platform $::env(FLOW_HOME)/platforms/asap7
set eco $::env(ECO2_DIR)
set_thread_count $::env(THREADS)
source flow/eco2_place.tcl

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(ECO2_START_DEF)
source $eco/edits.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc new_cell {name master_name pins} {
    global db block touched
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "$name: no cell $master_name in the libraries" }
    if {[$block findInst [escaped $name]] ne "NULL"} { error "$name is a cell of the start already" }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$name: $master_name has no pin $pin" }
        $iterm connect [find_net $net_name]
        dict set touched $net_name 1
    }
    return $inst
}

# REMOVED CELLS
set touched [dict create]
set removed_cells {}
foreach name $eco2_remove {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [plain [$net getName]] 1 }
    }
    lappend removed_cells [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# NEW NETS
foreach name $eco2_new_nets {
    if {[$block findNet [escaped $name]] ne "NULL"} { error "new net $name is a net of the start already" }
    odb::dbNet_create $block [escaped $name]
    dict set touched $name 1
}

# MOVED PINS
foreach move $eco2_connect {
    lassign $move name pin from to
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [plain [$net getName]] ne $from} {
        error "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], not $from"
    }
    $iterm disconnect
    $iterm connect [find_net $to]
    dict set touched $from 1
    dict set touched $to 1
}

# NEW CELLS, FLOPS AND CLOCK GATES
# A new flop is created as the scan twin of its flop, as the scan swap does, and a new clock gate gets an output net
# of its own, which its flops take, named as in the logic edit's netlist. A flop whose QN the logic leaves open gets
# a net for the chain at stitching.
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set new_cells {}
foreach cell $eco2_cells {
    lassign $cell name master unit_name pins
    lappend new_cells [new_cell $name $master $pins]
    dict set unit_of $name $unit_name
}
set new_gates {}
foreach gate $eco2_gates {
    lassign $gate name master unit_name pins
    set inst [new_cell $name $master $pins]
    set net [odb::dbNet_create $block eco2_gated_clock_[llength $new_gates]]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    lappend new_cells $inst
    lappend new_gates $inst
    dict set unit_of $name $unit_name
    dict set gate_net $name $net
}
set new_flops {}
foreach flop $eco2_flops {
    lassign $flop name master unit_name pins gate
    set inst [new_cell $name [dict get $twins $master] $pins]
    if {[dict exists $gate_net $gate]} {
        [$inst findITerm CLK] connect [dict get $gate_net $gate]
    } elseif {$gate ne "" && [string match ICG* [[[find_inst $gate] getMaster] getName]] == 0} {
        error "$name: $gate is not a clock gate"
    }
    lappend new_cells $inst
    lappend new_flops [list $inst $gate]
    dict set unit_of $name $unit_name
}

# DRIVERS OF THE TOUCHED NETS
# A net that lost all its pins is swept. Every other touched net needs exactly one driver.
set swept {}
foreach name [dict keys $touched] {
    set net [$block findNet [escaped $name]]
    if {$net eq "NULL"} continue
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        lappend swept $name
        odb::dbNet_destroy $net
    } elseif {$drivers != 1} {
        error "net $name would have $drivers drivers"
    }
}
puts "eco2: [llength $removed_cells] cells removed, [llength $new_cells] added, [llength $swept] nets swept"

# PLACEMENT TARGETS
# Each new cell goes to the centroid of the cells on its signal nets, new cells at their targets counted once they
# have one, and to the middle of its unit's registers where no such cell is placed.
proc unit_middle {unit_name} {
    global block middles
    if {![info exists middles($unit_name)]} {
        set xs {}
        set ys {}
        set prefix [expr {[string match u_* $unit_name] ? $unit_name : "u_$unit_name"}]
        foreach inst [$block getInsts] {
            if {[string match $prefix.* [$inst getName]]} {
                lassign [centre $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} { error "no cell under $unit_name" }
        set middle [expr {[llength $xs] / 2}]
        set middles($unit_name) [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
    }
    return $middles($unit_name)
}

foreach inst $new_cells { set is_new([$inst getName]) 1 }
set targets [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$neighbour eq $inst} continue
                if {[info exists is_new($name)]} {
                    if {![dict exists $targets $name]} continue
                    lassign [dict get $targets $name] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } elseif {$pass == 3} {
            dict set targets [$inst getName] [unit_middle [dict get $unit_of [plain [$inst getName]]]]
        }
    }
}
set core [$block getCoreArea]
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
lassign [legalise $new_cells eco2_fill_edit_ $eco/busy_start.txt] fill_removed fill_added

# CLOCK TREE LEAVES
# The nets below a root, through the tree's buffers, that clock scan flops
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc nearest_net {inst nets} {
    set here [centre $inst]
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set gap [distance $here [centre [$iterm getInst]]]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    return $best
}

set main_leaves [clock_leaves [$block findNet clk]]
if {![llength $main_leaves]} { error "no leaves under clk" }

# CLOCKS OF THE NEW FLOPS AND GATES
set records {}
foreach entry $new_flops {
    lassign $entry inst gate
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} {
        if {$gate eq ""} {
            set leaves $main_leaves
        } else {
            set leaves [clock_leaves [[[find_inst $gate] findITerm GCLK] getNet]]
            if {![llength $leaves]} { error "no leaves below $gate" }
        }
        $pin connect [nearest_net $inst $leaves]
    }
}
foreach inst $new_gates {
    [$inst findITerm CLK] connect [nearest_net $inst $main_leaves]
}

# SCAN ENABLE
# Each new flop takes the scan enable net of the nearest scan flop of the start, and each new gate that of the
# nearest clock gate.
set scan_flops {}
set gates {}
foreach inst [$block getInsts] {
    if {[info exists is_new([$inst getName])]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops [list [centre $inst] [[$inst findITerm SE] getNet]]
    } elseif {[string match ICG* $master]} {
        lappend gates [list [centre $inst] [[$inst findITerm SE] getNet]]
    }
}
proc nearest_enable {inst candidates} {
    set here [centre $inst]
    set best ""
    foreach candidate $candidates {
        set gap [distance $here [lindex $candidate 0]]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $candidate 1]
            set best_gap $gap
        }
    }
    return $best
}
foreach entry $new_flops {
    [[lindex $entry 0] findITerm SE] connect [nearest_enable [lindex $entry 0] $scan_flops]
}
foreach inst $new_gates {
    [$inst findITerm SE] connect [nearest_enable $inst $gates]
}

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out as a list of its flops and the net that feeds each one's SI, which
# may come through hold buffers. A new flop goes in front of a flop of the chain: it takes that flop's SI net, so the
# buffers stay with the hop ahead of it, and the flop takes the new flop's QN.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst $net]
            } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "no scan_in ports" }
set chains {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set loads [scan_loads $net]
        if {![llength $loads]} break
        if {[llength $loads] > 1} { error "chain $chain forks after [llength $elements] flops" }
        lassign [lindex $loads 0] inst feed
        lappend elements [list $inst $feed]
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $elements]} { error "chain $chain holds no flop" }
    lappend chains $elements
    incr total [llength $elements]
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists is_new([$inst getName])]} { incr scan_count }
}
if {$total != $scan_count} { error "the chains hold $total of the $scan_count scan flops of the start" }

# The gate above a clock net, or clk
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return clk }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
}

proc flop_root {inst} {
    global roots
    set name [$inst getName]
    if {![info exists roots($name)]} { set roots($name) [clock_root [[$inst findITerm CLK] getNet]] }
    return $roots($name)
}

# Cost of a new flop in front of element k: the added wire, and 10 um for each side of it clocked by another gate.
set gate_penalty [expr {10 * $unit}]
proc insertion_cost {elements k inst chain} {
    global gate_penalty
    set here [centre $inst]
    set root [flop_root $inst]
    lassign [lindex $elements $k] next
    set next_place [centre $next]
    if {$k == 0} {
        set last_place [port_centre "scan_in\[$chain\]"]
        set last_root ""
    } else {
        set last [lindex $elements $k-1 0]
        set last_place [centre $last]
        set last_root [flop_root $last]
    }
    set cost [expr {[distance $last_place $here] + [distance $here $next_place] - [distance $last_place $next_place]}]
    if {$last_root ne $root} { incr cost $gate_penalty }
    if {[flop_root $next] ne $root} { incr cost $gate_penalty }
    return $cost
}

proc best_insertion {elements inst chain} {
    set best ""
    for {set k 0} {$k < [llength $elements]} {incr k} {
        set cost [insertion_cost $elements $k $inst $chain]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $k $cost] }
    }
    return $best
}

# CHAIN OF EACH NEW FLOP
# Each flop first takes its cheapest chain. The chains must end within one flop of each other, so a chain over its
# top gives up, and a chain under its floor takes, the flop that costs least to move.
set flop_count [llength $new_flops]
set floor [expr {($total + $flop_count) / $chain_count}]
set costs [dict create]
set assigned [dict create]
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set best ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set cost [lindex [best_insertion [lindex $chains $chain] $inst $chain] 1]
        dict set costs [$inst getName] $chain $cost
        if {$best eq "" || $cost < $best_cost} {
            set best $chain
            set best_cost $cost
        }
    }
    dict set assigned [$inst getName] $best
}
proc chain_size {chain} {
    global chains assigned
    set size [llength [lindex $chains $chain]]
    dict for {name taken} $assigned { if {$taken == $chain} { incr size } }
    return $size
}
for {set move 0} {$move <= 2 * $flop_count + $chain_count} {incr move} {
    set over ""
    set under ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [chain_size $chain]
        if {$size > $floor + 1 && $over eq ""} { set over $chain }
        if {$size < $floor && $under eq ""} { set under $chain }
    }
    if {$over eq "" && $under eq ""} break
    set best ""
    dict for {name taken} $assigned {
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            if {$chain == $taken} continue
            if {$over ne "" && $taken != $over} continue
            if {$over ne "" && [chain_size $chain] > $floor} continue
            if {$over eq "" && $chain != $under} continue
            if {$over eq "" && [chain_size $taken] <= $floor} continue
            set extra [expr {[dict get $costs $name $chain] - [dict get $costs $name $taken]}]
            if {$best eq "" || $extra < [lindex $best 2]} { set best [list $name $chain $extra] }
        }
    }
    if {$best eq ""} { error "the new flops cannot be spread over the chains within one flop" }
    dict set assigned [lindex $best 0] [lindex $best 1]
}

# STITCH
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set chain [dict get $assigned [$inst getName]]
    set elements [lindex $chains $chain]
    lassign [best_insertion $elements $inst $chain] k cost
    lassign [lindex $elements $k] next feed
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_scan_QN]
        [$inst findITerm QN] connect $output
    }
    set next_si [$next findITerm SI]
    $next_si disconnect
    $next_si connect $output
    [$inst findITerm SI] connect $feed
    set elements [lreplace $elements $k $k [list $inst $feed] [list $next $output]]
    lset chains $chain $elements
    lappend records [format "flop\t%s\t%d\t%d\t%s\t%s\t%s\t%s" [plain [$inst getName]] $chain $k \
        [plain [[[$inst findITerm CLK] getNet] getName]] [plain [[[$inst findITerm SE] getNet] getName]] \
        [plain [$next getName]] [format %.1f [expr {double($cost) / $unit}]]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend records [format "chain\t%d\t%d" $chain [llength [lindex $chains $chain]]]
}

# RECORD OF THE EDIT
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend records [format "cell\t%s\t%s\t%.3f\t%.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
foreach inst $new_gates {
    lappend records [format "gate\t%s\t%s" [plain [$inst getName]] [plain [[[$inst findITerm CLK] getNet] getName]]]
}
foreach entry $removed_cells { lappend records [format "removed\t%s\t%s" {*}$entry] }
foreach name $swept { lappend records "swept\t$name" }
set stream [open $eco/edit.txt w]
puts $stream [join $records \n]
close $stream

write_def $eco/1_edit.def
