set block [ord::get_db_block]
set db [ord::get_db]

# MIX OF A GROUP
set spare_mix {
    inv   INVx2_ASAP7_75t_L    4
    buf   BUFx2_ASAP7_75t_L    2
    nand2 NAND2x1_ASAP7_75t_L  4
    nor2  NOR2x1_ASAP7_75t_L   4
    aoi21 AOI21x1_ASAP7_75t_L  2
    oai21 OAI21x1_ASAP7_75t_L  2
    aoi22 AOI22x1_ASAP7_75t_L  1
    oai22 OAI22x1_ASAP7_75t_L  1
    flop  DFFHQNx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_fanout 8

# SPARE FLOP CLOCK
# The spare flop takes clk and has only D tied, because a clock tied low leaves an unclocked pin that stops the
# placed timing check and the tree stage's arrival sums, while sign-off passed both ways.
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} { error "no clk net" }

# UNITS ALONG THE DATA FLOW
# A unit gets one group for each share of the placed cells named after the four units, and at least two.
# Those cells are mostly registers, because synthesis leaves the gates unnamed. The configuration's floorplan
# plan sets the number of shares, to keep about one spare for every 150 placed cells.
set units {u_decoder decoder u_white white u_guided guided u_packer packer}
source $build/floorplan_plan.tcl
set groups_by_share $spare_groups
set locations [dict create]
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $units $unit]} {
        dict lappend locations $unit [$inst getLocation]
    }
}
set total 0
foreach {unit tag} $units {
    if {![dict exists $locations $unit]} { error "no placed cells under $unit" }
    incr total [llength [dict get $locations $unit]]
}

# One group with its tie cells, laid out in four rows around x y for legalisation to place. Each tie cell
# takes whole cells up to tie_fanout input pins, and stands in front of them.
proc spare_group {tag group x y} {
    global block db spare_mix tie_master tie_fanout clock_net spare_plan spare_kept
    set base spare_${tag}_$group
    set order {}
    set cells {}
    set net NULL
    set ties 0
    set tied 0
    foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no cell $master_name" }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${base}_${kind}_$n]
            set pins {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } else {
                    lappend pins [$mterm getName]
                }
            }
            if {$net eq "NULL" || $tied + [llength $pins] > $tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master ${base}_tie_$ties]
                set net [odb::dbNet_create $block ${base}_low_$ties]
                [$tie findITerm L] connect $net
                lappend order $tie
                lappend cells [list [$tie getName] tie {}]
                lappend spare_kept [$tie getName]
                incr ties
                set tied 0
            }
            foreach pin $pins { [$inst findITerm $pin] connect $net }
            incr tied [llength $pins]
            lappend order $inst
            lappend cells [list [$inst getName] $kind $pins]
            if {$kind ne "flop"} { lappend spare_kept [$inst getName] }
        }
    }

    # ROWS OF THE GROUP
    set width 0
    foreach inst $order { incr width [[$inst getMaster] getWidth] }
    set row_width [expr {$width / 4}]
    set row_height [[[lindex $order 0] getMaster] getHeight]
    set core [$block getCoreArea]
    set left [expr {max([$core xMin], min($x - $row_width / 2, [$core xMax] - $row_width))}]
    set row_x $left
    set row_y [expr {max([$core yMin], min($y - 2 * $row_height, [$core yMax] - 4 * $row_height))}]
    foreach inst $order {
        if {$row_x - $left >= $row_width} {
            set row_x $left
            incr row_y $row_height
        }
        $inst setLocation $row_x $row_y
        $inst setPlacementStatus PLACED
        incr row_x [[$inst getMaster] getWidth]
    }
    lappend spare_plan [list $tag $group $x $y $cells]
}

# GROUP POINTS
# A unit's cells are cut by x into slices of equal count, one a group, and a group stands at the cell nearest
# the median of its slice. Dense stretches of a unit thus get more groups, and each group lands beside placed
# logic, clear of the SRAMs.
set spare_plan {}
set spare_kept {}
foreach {unit tag} $units {
    set cells [lsort -integer -index 0 [dict get $locations $unit]]
    set count [llength $cells]
    set groups [expr {max(2, round(double($groups_by_share) * $count / $total))}]
    for {set group 0} {$group < $groups} {incr group} {
        set slice [lrange $cells [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set middle [expr {[llength $slice] / 2}]
        set median_x [lindex [lsort -integer [lmap cell $slice {lindex $cell 0}]] $middle]
        set median_y [lindex [lsort -integer [lmap cell $slice {lindex $cell 1}]] $middle]
        set best ""
        foreach cell $slice {
            lassign $cell x y
            set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $cell
                set best_distance $distance
            }
        }
        spare_group $tag $group {*}$best
    }
}

# KEPT THROUGH THE FLOW
# The spare flops stay free until the clock tree stage has built its tree and marks them, because OpenROAD's tree
# builder stops on a sink under dont_touch (ODB-0370).
set_dont_touch [get_cells $spare_kept]
set_dont_touch [get_nets spare_*]

# PLAN FOR THE SPARE REPORT
set unit_size [$block getDbUnitsPerMicron]
set entries {}
foreach entry $spare_plan {
    lassign $entry tag group x y cells
    set items [lmap cell $cells {
        lassign $cell name kind pins
        format {{"name": "%s", "kind": "%s", "tied": [%s]}} $name $kind [join [lmap pin $pins {format {"%s"} $pin}] ", "]
    }]
    lappend entries [format {  {"unit": "%s", "group": %d, "x": %.3f, "y": %.3f, "cells": [%s]}} $tag $group \
        [expr {double($x) / $unit_size}] [expr {double($y) / $unit_size}] [join $items ", "]]
}
set stream [open $build/spares.json w]
puts $stream "\[\n[join $entries ",\n"]\n\]"
close $stream
puts "spare cells: [llength $spare_plan] groups, [llength $spare_kept] cells under dont_touch, flops free until the tree"
