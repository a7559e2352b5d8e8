source flow/setup_scenes.tcl
set stage $::env(HOLD_STAGE)
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
open_design $stage
set ::clock_tree_built 1
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}
read_constraints
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set classes {scan sram other}

# ENDPOINT CLASSES
# A scan data input, a macro input, or any other pin that ends a path or takes a hold buffer.
proc pin_class {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return sram }
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} { return scan }
    return other
}

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

# Classes of the endpoints that a hold buffer drives, through further buffers and logic up to registers, macros and
# ports. The walk stops after a few hundred pins, because a buffer high in a cone can reach much of the design.
proc buffer_classes {inst} {
    set found {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] && [dict size $seen] < 400} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend found [pin_class $load]
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend pending $next
                }
            }
            if {[llength [$net getBTerms]]} { lappend found other }
        }
    }
    lsort -unique $found
}

# HOLD BUFFERS BY CLASS
set counts [dict create]
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set found [buffer_classes $inst]
    set key [expr {[llength $found] == 1 ? $found : [join $found +]}]
    dict incr counts $key
    dict incr masters [[$inst getMaster] getName]
}

file mkdir $build/reports
set summary [open $build/reports/hold_${stage}_summary.rpt w]
set report [open $build/reports/hold_$stage.rpt w]
proc out {text} {
    puts $::summary $text
    puts $::report $text
}
out "stage $stage, wires $wires, hold margin $margin ps"
out [format "hold buffers %d of %d instances" $total [llength [$block getInsts]]]
foreach key [lsort [dict keys $counts]] {
    out [format "  %-12s %6d" $key [dict get $counts $key]]
}
foreach key [lsort [dict keys $masters]] {
    out [format "  %-24s %6d" $key [dict get $masters $key]]
}

# CLOCK ARRIVAL
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp { r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    return $early
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_instance {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}
}

# One hold path in figures: clock arrivals at launch and capture, the check's own hold time, the data delay from the
# launch clock, the part of it in wires, and the distance between the two instances.
proc path_figures {path_end scene} {
    set points [$path_end points]
    set first [lindex $points 0]
    set start_pin [$first pin]
    set end_pin [[lindex $points end] pin]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set launch ""
    set start_inst [pin_instance $start_name]
    if {$start_inst ne "NULL"} {
        set clock [clock_pin $start_inst]
        if {$clock ne "NULL"} { set launch [clock_arrival [$start_inst getName]/[[$clock getMTerm] getName] $scene] }
    }
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + [$point arrival] - $previous}]
        }
        set previous [$point arrival]
    }
    set distance ""
    set end_inst [pin_instance $end_name]
    if {$start_inst ne "NULL" && $end_inst ne "NULL"} {
        lassign [centre $start_inst] x1 y1
        lassign [centre $end_inst] x2 y2
        set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::unit}]
    }
    set capture [expr {[$path_end target_clk_arrival] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    dict create start $start_name end $end_name launch $launch capture $capture hold [expr {[$path_end margin] * 1e12}] \
        data [expr {$launch eq "" ? "" : $arrival - $launch}] wire [expr {$wire * 1e12}] distance $distance \
        slack [expr {[$path_end slack] * 1e12}] shared [shared_clock $start_inst $end_inst]
}

# The clock gate above an instance's clock pin through the tree's buffers, or the clock port.
proc clock_gate {inst} {
    set net [[clock_pin $inst] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return port }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return [[$driver getInst] getName] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return port
}

# Whether launch and capture hang on one leaf net of the tree, and whether they sit behind one clock gate.
proc shared_clock {start_inst end_inst} {
    if {$start_inst eq "NULL" || $end_inst eq "NULL"} { return {"" ""} }
    set first [clock_pin $start_inst]
    set second [clock_pin $end_inst]
    if {$first eq "NULL" || $second eq "NULL"} { return {"" ""} }
    list [expr {[$first getNet] eq [$second getNet]}] [expr {[clock_gate $start_inst] eq [clock_gate $end_inst]}]
}

proc figure {value format} {
    if {$value eq ""} { return "-" }
    format $format $value
}

# HOLD ENDPOINTS BY CLASS
# Every endpoint under the margin in each scene. In func at FF the paths are also taken apart into clock skew and data
# delay, and the worst of each class are written out in full.
foreach scene {func_ff func_ss scan_shift_ff scan_shift_ss} {
    set path_ends [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin]
    set rows [dict create]
    foreach path_end $path_ends {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        set class [expr {$iterm eq "NULL" ? "other" : [pin_class $iterm]}]
        dict lappend rows $class $path_end
    }
    out ""
    out "$scene: [llength $path_ends] endpoints under $margin ps of hold slack"
    set detail [expr {$scene eq "func_ff"}]
    if {$detail} {
        out "  means over register paths: capture clock less launch clock as timed, data delay from the launch clock and"
        out "  its wires, distance, hold time, and shares with launch and capture on one leaf net or behind one clock gate"
    }
    out [format "  %-6s %7s %9s %10s %9s %9s %9s %9s %9s %6s %6s" class count negative "worst ps" "skew ps" \
        "data ps" "wire ps" "dist um" "hold ps" leaf gate]
    foreach class $classes {
        if {![dict exists $rows $class]} {
            out [format "  %-6s %7d" $class 0]
            continue
        }
        set ends [dict get $rows $class]
        set worst 1e9
        set negative 0
        set sums [dict create skew 0.0 data 0.0 wire 0.0 distance 0.0 hold 0.0 leaf 0 gate 0 timed 0]
        foreach path_end $ends {
            set slack [expr {[$path_end slack] * 1e12}]
            if {$slack < 0} { incr negative }
            if {$slack < $worst} { set worst $slack }
            if {!$detail} continue
            set figures [path_figures $path_end $scene]
            if {[dict get $figures launch] eq ""} continue
            dict incr sums timed
            dict set sums skew [expr {[dict get $sums skew] + [dict get $figures capture] - [dict get $figures launch]}]
            foreach key {data wire hold} {
                dict set sums $key [expr {[dict get $sums $key] + [dict get $figures $key]}]
            }
            if {[dict get $figures distance] ne ""} {
                dict set sums distance [expr {[dict get $sums distance] + [dict get $figures distance]}]
            }
            lassign [dict get $figures shared] leaf gate
            if {$leaf eq "1"} { dict incr sums leaf }
            if {$gate eq "1"} { dict incr sums gate }
        }
        set timed [dict get $sums timed]
        if {$timed} {
            out [format "  %-6s %7d %9d %10.1f %9.1f %9.1f %9.1f %9.1f %9.1f %5.0f%% %5.0f%%" $class [llength $ends] \
                $negative $worst [expr {[dict get $sums skew] / $timed}] [expr {[dict get $sums data] / $timed}] \
                [expr {[dict get $sums wire] / $timed}] [expr {[dict get $sums distance] / $timed}] \
                [expr {[dict get $sums hold] / $timed}] [expr {100.0 * [dict get $sums leaf] / $timed}] \
                [expr {100.0 * [dict get $sums gate] / $timed}]]
        } else {
            out [format "  %-6s %7d %9d %10.1f" $class [llength $ends] $negative $worst]
        }
    }
    if {!$detail} continue

    # WORST PATHS OF EACH CLASS
    foreach class $classes {
        if {![dict exists $rows $class]} continue
        set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} \
            [dict get $rows $class]]
        out "  worst $class paths: slack, launch and capture clock, hold time, data delay, of it wire, distance"
        foreach path_end [lrange $ends 0 4] {
            set figures [path_figures $path_end $scene]
            out [format "    %7.1f  %7s %7.1f  %5.1f  %7s  %6.1f  %6s um  %s -> %s" [dict get $figures slack] \
                [figure [dict get $figures launch] %.1f] [dict get $figures capture] [dict get $figures hold] \
                [figure [dict get $figures data] %.1f] [dict get $figures wire] [figure [dict get $figures distance] %.1f] \
                [dict get $figures start] [dict get $figures end]]
        }
        set worst_pin [get_full_name [[lindex $ends 0] pin]]
        with_output_to_variable text {
            report_checks -path_delay min -scene $scene -to [get_pins $worst_pin] -format full_clock_expanded \
                -fields {cap slew fanout net} -digits 1
        }
        puts $report $text
    }
}
close $report
close $summary
