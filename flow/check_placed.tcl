source flow/setup.tcl
read_db $build/4_place.odb
source $build/floorplan_plan.tcl
set block [ord::get_db_block]
set faults {}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach slot $sram_slots {
    lassign $slot label name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend faults "SRAM $label ($name) is missing"; continue }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend faults "$name is not fixed in place" }
    if {[$inst getOrient] ne $orient} { lappend faults "$name has orientation [$inst getOrient], planned $orient" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -index 0 $boxes [$inst getName]] < 0} {
        lappend faults "macro [$inst getName] has no slot in the floorplan"
    }
}

# STANDARD CELLS
if {[catch {check_placement -verbose} message]} { lappend faults "check_placement: $message" }

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "check_power_grid $net: $message" }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] { puts "FAULT $fault" }
    error "[llength $faults] placement or supply faults"
}
puts "placed design: macros legal, cells legal, supplies connected"
