source flow/setup_scenes.tcl
source flow/eco2_place.tcl
set eco $::env(ECO2_DIR)
set build $eco
open_design edit
set ::clock_tree_built 1
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
# PARASITICS
# The start's nets take their extracted wiring, and the nets that the change left unrouted an estimate at M5 for
# clocks. The tap net's new branch is not in either.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef $eco/start.spef
read_constraints

# NEW GATES AND THEIR FLOPS
set new_gates {}
set stream [open $eco/edit.txt]
foreach line [split [read $stream] \n] {
    set words [split $line \t]
    if {[lindex $words 0] eq "gate"} { lappend new_gates [lindex $words 1] }
    if {[lindex $words 0] eq "flop"} { set is_new([lindex $words 1]) 1 }
    if {[lindex $words 0] eq "cell"} { set is_new([lindex $words 1]) 1 }
}
close $stream

proc late_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp { r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    return $late
}

proc pin_slack {pin scene kind} {
    set paths [find_timing_paths -to [get_pins $pin] -scene $scene -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { error "no $kind path to $pin at $scene" }
    expr {[[lindex $paths 0] slack] * 1e12}
}

# REGISTERS OF THE START
# Every flop of the start but the spares gives the range that the new gate's flops must fall in.
proc register_arrivals {scene} {
    global block is_new
    set values {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[info exists is_new($name)] || [string match spare_* $name]} continue
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            lappend values [late_arrival [$inst getName]/CLK $scene]
        }
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}

proc sink_arrivals {net scene} {
    set values {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend values {*}[sink_arrivals [[$inst findITerm Y] getNet] $scene]
        } else {
            lappend values [late_arrival [$inst getName]/[[$iterm getMTerm] getName] $scene]
        }
    }
    return $values
}

# CANDIDATE TAPS
# The tree nets that clock the start's gates of the new gate's unit, nearest first, then the node above each.
proc pin_reach {net gate} {
    set here [centre $gate]
    set reach ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set gap [distance $here [centre [$iterm getInst]]]
        if {$reach eq "" || $gap < $reach} { set reach $gap }
    }
    return $reach
}

# The buffer at the tap net's pin nearest the gate, on the nearest free site
proc place_beside {buffer net gate} {
    set here [centre $gate]
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $buffer} continue
        set gap [distance $here [centre $inst]]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    detailed_placement
    if {![$buffer isPlaced]} { error "[$buffer getName] found no place beside [$best getName]" }
}

set ranges {}
foreach scene {func_ss func_ff} { dict set ranges $scene [register_arrivals $scene] }
set report {}
lappend report [format "registers of the start, ps: SS %.1f / %.1f / %.1f, FF %.1f / %.1f / %.1f (least / mean / most)" \
    {*}[dict get $ranges func_ss] {*}[dict get $ranges func_ff]]
set setup_margin 5.0
set hold_margin 6.0
set tap_reach [expr {25 * $unit}]

# Synthesis maps a new gate to the smallest ICG, which drives its flops at about 100 ps of slew. The gate drives them
# without a tree, like a leaf buffer, so it takes the size of the packer's FIFO gates before its tap is judged. The
# output gate's ICGx4DC left the CRC flops at 61.9 ps of slew at TT in the 1.2 GHz grade, over the 60 ps limit.
foreach gate_name $new_gates {
    [$block findInst [escaped $gate_name]] swapMaster [[ord::get_db] findMaster ICGx6p67DC_ASAP7_75t_L]
}

# PLACEMENT OF THE NEW CELLS
# The edit puts each new cell beside the start cells it joins, which spreads a copied cone. The new cells are placed
# again by wire length among themselves, with every start cell fixed, and then legalised.
# Fillers under the start's M1 or M2 wiring stay as they are, so that no new cell's pin lands under a held wire.
set stream [open $eco/busy_start.txt]
foreach name [split [read $stream] \n] { if {$name ne ""} { set busy($name) 1 } }
close $stream
set statuses {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    if {[info exists busy([$inst getName])]} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } else {
        odb::dbInst_destroy $inst
    }
}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[is_fill $inst]} continue
    if {[info exists is_new($name)] || [lsearch -exact $new_gates $name] >= 0} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
    }
}
global_placement -incremental -density 0.85 -skip_io

# A new flop on a leaf of the start's tree goes to the middle of that leaf's flops, since a long branch on a leaf
# delays every flop on it. The other new cells are placed again around them.
set leaf_flops {}
foreach name [array names is_new] {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $new_gates [plain [[$driver getInst] getName]]] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $inst setPlacementStatus FIRM
    lappend leaf_flops $inst
}
global_placement -incremental -density 0.85 -skip_io
foreach inst $leaf_flops { $inst setPlacementStatus PLACED }
detailed_placement
puts "eco2 clock: [llength $leaf_flops] new flops placed among their leaves' flops"

# SETUP OF THE NEW LOGIC
# Kept out of sites under held wiring, the new cells spread further than the copied logic's chains allow at 1.2 GHz.
# Setup at SS is repaired here on the placed change, on the new cells and the nets that they drive or read alone:
# every start cell and every other net is dont_touch, and the repair's buffers are legalised among the locked start
# cells and fillers.
set open_nets {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[info exists is_new($name)] || [lsearch -exact $new_gates $name] >= 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set open_nets [$iterm getNet] 1 }
        }
    } else {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets $net]} { $net setDoNotTouch 1 }
}
foreach {inst status} $statuses { $inst setPlacementStatus LOCKED }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && ![info exists is_new([plain [$inst getName]])]
        && [lsearch -exact $new_gates [plain [$inst getName]]] < 0} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef $eco/start.spef
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
foreach {inst status} $statuses { $inst setPlacementStatus $status }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# LEAVES OF THE NEW FLOPS
# Each new flop that hangs on a leaf of a start gate's tree, or of the ungated tree, takes the leaf with the pin nearest
# its new place, since a long branch on a leaf delays every flop on it.
proc leaves_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match SDF* $master]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

set moved_leaves 0
foreach name [array names is_new] {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set root [tree_root [$pin getNet]]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $new_gates [plain [[$driver getInst] getName]]] >= 0} continue
    set here [centre $inst]
    set best ""
    foreach leaf [leaves_below $root] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set gap [distance $here [centre [$iterm getInst]]]
            if {$best eq "" || $gap < $best_gap} {
                set best $leaf
                set best_gap $gap
            }
        }
    }
    if {$best ne [$pin getNet]} {
        $pin disconnect
        $pin connect $best
        incr moved_leaves
    }
}
puts "eco2 clock: $moved_leaves new flops moved to a nearer leaf"

# TAP OF EACH NEW GATE
# A tap net that gains a load and a branch of wire delays every flop below it, by as much as 20 ps where it had
# little wire of its own. So the gate takes its clock through a buffer of the tree's own list, put beside the tap
# net's pin nearest the gate, whose input is the only load that the tap gains. Each tree net with a pin within reach
# of the gate is tried: the nets that clock the start's gates of the gate's unit, and the nodes of the ungated tree.
set taps {}
foreach gate_name $new_gates {
    set gate [$block findInst [escaped $gate_name]]
    set clock_pin [$gate findITerm CLK]
    set gated [[$gate findITerm GCLK] getNet]
    set prefix [lindex [split $gate_name .] 0]
    set index [llength $taps]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco2_tap_buffer_$index]
    set branch [odb::dbNet_create $block eco2_tap_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $clock_pin disconnect
    $clock_pin connect $branch

    set nets {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {$inst eq $gate || ![string match ICG* [[$inst getMaster] getName]] || ![string match $prefix.* $name]} continue
        dict set nets [[$inst findITerm CLK] getNet] "clock of $name"
    }
    set pending [list [$block findNet clk]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {![dict exists $nets $net]} { dict set nets $net "node of the ungated tree" }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $inst ne $buffer && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    set candidates {}
    dict for {net label} $nets {
        set reach [pin_reach $net $gate]
        if {$reach ne "" && $reach <= $tap_reach} { lappend candidates [list $net $label $reach] }
    }
    if {![llength $candidates]} { error "$gate_name: no tree net within [expr {$tap_reach / $unit}] um" }

    # Each tap is judged on the flops' arrival against the start's range and on the enable's setup at SS and hold
    # at FF, which lose what the clock pin gains. Every cell but the buffer stays where it is.
    set statuses {}
    foreach inst [$block getInsts] {
        if {$inst eq $buffer || [$inst getPlacementStatus] eq "NONE"} continue
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    lassign [dict get $ranges func_ss] least mean most
    set rows {}
    foreach candidate $candidates {
        lassign $candidate tap label reach
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $tap
        place_beside $buffer $tap $gate
        estimate_parasitics -placement
        read_spef $eco/start.spef
        set ss [lsort -real [sink_arrivals $gated func_ss]]
        set ff [lsort -real [sink_arrivals $gated func_ff]]
        set gate_ss [late_arrival $gate_name/CLK func_ss]
        set setup [pin_slack $gate_name/ENA func_ss max]
        set hold [pin_slack $gate_name/ENA func_ff min]
        lappend rows [list $tap $label $gate_ss [lindex $ss 0] [lindex $ss end] [lindex $ff 0] [lindex $ff end] $setup $hold \
            [expr {double($reach) / $unit}]]
    }

    # Among the taps whose enable keeps its margins, the one whose flops fall within the range and come nearest its
    # mean
    set chosen ""
    foreach row $rows {
        lassign $row tap label gate_ss first last ff_first ff_last setup hold
        if {$setup < $setup_margin || $hold < $hold_margin} continue
        set inside [expr {$first >= $least && $last <= $most}]
        set gap [expr {abs(($first + $last) / 2.0 - $mean)}]
        if {$chosen eq "" || $inside > $best_inside || ($inside == $best_inside && $gap < $best_gap)} {
            set chosen $row
            set best_inside $inside
            set best_gap $gap
        }
    }
    if {$chosen eq ""} { error "$gate_name: no tap keeps the enable's margins" }
    lassign $chosen tap label
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    place_beside $buffer $tap $gate
    foreach {inst status} $statuses { $inst setPlacementStatus $status }
    lappend taps [list $gate_name [plain [$tap getName]] [$buffer getName]]
    puts "eco2 clock: $gate_name takes its clock from [plain [$tap getName]] ($label) through [$buffer getName]"
    lappend report "" "new gate $gate_name, taps tried through [$buffer getName] (um from the gate to the nearest pin; ps: gate clock at SS, flops least and most at SS and FF, enable setup at SS and hold at FF):"
    foreach row $rows {
        lassign $row net label gate_ss first last ff_first ff_last setup hold reach
        lappend report [format "  %-3s %-28s %-44s %5.1f  %7.1f  %7.1f %7.1f  %7.1f %7.1f  %+7.1f %+7.1f" \
            [expr {$row eq $chosen ? "->" : ""}] [plain [$net getName]] $label $reach $gate_ss $first $last $ff_first \
            $ff_last $setup $hold]
    }
}

set stream [open $eco/clock_taps.rpt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]

set stream [open $eco/clock_taps.txt w]
foreach tap $taps { puts $stream "tap\t[join $tap \t]" }
close $stream
write_db $eco/placed.odb
write_def $eco/placed.def
