# A netlist name as the database holds it, with its brackets escaped
proc escaped {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc plain {name} {
    string map [list "\\" ""] $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# LEGALISATION OF NEW CELLS
# The new cells stand at their targets. Fillers within a window of each target are taken out, but for those listed in
# the busy file (under M1 or M2 wiring), every other placed cell is LOCKED for the legaliser, and its status is given
# back after it. A filler that no new cell overlaps is put back under its own name and place, and the gaps that are
# left get new fillers with the given prefix. Returns the names of the fillers taken out for good and of those added.
proc legalise {new_cells fill_prefix busy_file} {
    set stream [open $busy_file]
    foreach name [split [read $stream] \n] { set busy($name) 1 }
    close $stream
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set reach_x [expr {20 * $unit}]
    set reach_y [expr {5 * $unit}]
    set windows {}
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
    }

    # FILLERS IN THE WINDOWS
    set fill {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst] || [info exists busy([$inst getName])]} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                lappend fill $inst
                break
            }
        }
    }
    set taken {}
    foreach inst $fill {
        lappend taken [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }

    # LOCKED START CELLS
    foreach inst $new_cells { set new([$inst getName]) 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $new_cells {
        if {![$inst isPlaced]} { error "[$inst getName] found no legal place" }
    }

    # FILLERS BACK
    set boxes {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set db [ord::get_db]
    set removed {}
    foreach entry $taken {
        lassign $entry name master x y orient status
        set master [$db findMaster $master]
        set x2 [expr {$x + [$master getWidth]}]
        set y2 [expr {$y + [$master getHeight]}]
        set clear 1
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x2 > $bx1 && $x < $bx2 && $y2 > $by1 && $y < $by2} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            lappend removed [plain $name]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType DIST
    }
    set before [llength [$block getInsts]]
    filler_placement -prefix $fill_prefix {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    set added {}
    foreach inst [$block getInsts] {
        if {[string match ${fill_prefix}* [$inst getName]]} { lappend added [plain [$inst getName]] }
    }
    check_placement
    puts [format "legalise: %d new cells, %d fillers taken out and %d put back, %d new fillers" [llength $new_cells] \
        [llength $taken] [expr {[llength $taken] - [llength $removed]}] [llength $added]]
    list $removed $added
}
