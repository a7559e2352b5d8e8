# CHAIN PORTS
set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "no scan_in ports" }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes tie cells and buffers that drive nothing once a port is taken off their net.
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            if {$driver eq "NULL"} { odb::dbNet_destroy $net }
            return
        }
        set upstream NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# SYNCHRONIZER FIRST STAGE
# The flop whose data comes from rst_n through buffers or inverters alone must not end a chain.
set first_stage ""
foreach inst [$block getInsts] {
    if {![string match u_reset_sync.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] rst_n] >= 0} {
            set first_stage [$inst getName]
            break
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
}
if {$first_stage eq ""} { error "no synchronizer first stage found under u_reset_sync" }

# CLOCK GATE OF EACH FLOP
# The instance that drives a flop's clock pin, or nothing for flops on the clock port.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}

# Orders half a band along x, east for a direction of 1 and west for -1. The flops are taken in windows of the given
# width, and inside a window the flops of one clock gate follow each other, the gate that ended the last window
# first. A hop between two gates shares only the tree above them, where the 5% derates are not taken back, and such
# hops made 2,724 of the 2,807 scan inputs under 10 ps of hold slack at FF.
proc sweep {entries direction width} {
    if {$direction > 0} {
        set entries [lsort -integer -index 1 $entries]
    } else {
        set entries [lsort -integer -decreasing -index 1 $entries]
    }
    set order {}
    set last ""
    set start 0
    while {$start < [llength $entries]} {
        set edge [lindex $entries $start 1]
        set end $start
        while {$end < [llength $entries] && abs([lindex $entries $end 1] - $edge) < $width} { incr end }
        set groups [dict create]
        foreach entry [lrange $entries $start [expr {$end - 1}]] {
            dict lappend groups [lindex $entry 3] $entry
        }
        set gates [dict keys $groups]
        set position [lsearch -exact $gates $last]
        if {$position > 0} { set gates [linsert [lreplace $gates $position $position] 0 $last] }
        foreach gate $gates { lappend order {*}[dict get $groups $gate] }
        set last [lindex $gates end]
        set start $end
    }
    return $order
}

# ORDER BY LOCATION AND CLOCK GATE
# Equal bands from south to north, one a chain. A chain runs east along the lower half of its band and back west
# along the upper half, so that it starts and ends at its pins on the west edge. Windows of 20 um cut the hops
# between clock gates from 3,576 to 1,217, for 7.6 mm more wire and no longer hop.
set window [expr {20 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y [clock_gate $inst]]
    }
}
set enable_net [port_net $block scan_en]
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
set chain_order {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set outward [sweep [lrange $band 0 [expr {$half - 1}]] 1 $window]
    set inward [sweep [lrange $band $half end] -1 $window]
    set order [lmap entry [concat $outward $inward] {lindex $entry 0}]
    if {[[lindex $order end] getName] eq $first_stage} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend chain_order {*}$order

    # STITCH
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SE] connect $enable_net
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $block $inst QN]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_dead_drivers $old
    }
    $bterm connect $previous
    puts "scan chain $chain: $length flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# SCAN ENABLE TREE
# Built here, because repair at placement reads only the func constraints and leaves scan_en alone under their case
# analysis. The loads are grouped in chain order to keep each group close, with a buffer at the centre of each
# group, level by level up to the port.
set enable_fanout 24
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set rank {}
set position 0
foreach inst $chain_order {
    dict set rank [$inst getName] [incr position]
}
set loads {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set key [expr {[dict exists $rank [$inst getName]] ? [dict get $rank [$inst getName]] : $position + [lindex [centre $inst] 0]}]
    lappend loads [list $key $iterm]
}
set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
set level 0
while {[llength $loads] > $enable_fanout} {
    set drivers {}
    for {set start 0} {$start < [llength $loads]} {incr start $enable_fanout} {
        set group [lrange $loads $start [expr {$start + $enable_fanout - 1}]]
        set name "scan_en_buffer_${level}_[expr {$start / $enable_fanout}]"
        set buffer [odb::dbInst_create $block $enable_buffer $name]
        set net [odb::dbNet_create $block "${name}_out"]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [centre [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
puts "scan enable: $level buffer levels, [llength $loads] loads on the port"
