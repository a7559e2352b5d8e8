source flow/setup_scenes.tcl
open_design 5_1_cts
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# SCAN ENABLE TREE
# The stitched scan_en buffers are kept, and their nets are left to repair, because the stitched tree misses the
# 0.32 ns slew limit. Holding the port's net as well gave 0.75 ns at the first level, and holding the nets inside
# the tree 0.33 ns at SS.
set_dont_touch [get_cells scan_en_buffer_*]

# PORT BUFFERS
# Repair must not remove these. scan_en keeps its stitched tree, and clk its root buffer.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk scan_en} || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"

# SLEW, CAPACITANCE AND FANOUT
repair_design

# SRAM CLOCK DEPTH
# At the registers' depth the SRAMs missed hold at their write data inputs by up to 39 ps at FF (50 ps hold time
# against about 35 ps of clock-to-output), while most of these paths have hundreds of ps of setup to spare at SS.
# Each SRAM's clock gate is moved up the ungated tree a level at a time until the SRAM inputs keep sram_hold_slack at
# FF. A move is taken back when a path into the SRAM or its gate's enable, or out through the SRAM's outputs, would
# drop under the setup margin of repair at SS, which holds back SRAMs whose enable or address comes through deep
# logic, or when its outputs would drop under sram_hold_slack at FF. The gate moves with its SRAM, so its enable
# loses setup with every level that the SRAM inputs gain hold.
# Input hold is judged without the data wires. On the write data nets, which run to several SRAMs, the placement
# estimate read up to 98 ps of wire where the routed net had 44 ps. Judged without wires, the slack moved by at
# most 5 ps up to the routed design. The 10 ps match the hold margin of repair on global routes.
set sram_hold_slack 10
set sram_setup_floor 10

# The clock gate that drives an SRAM's clock pin.
proc sram_gate {inst} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]: clk is driven by [$gate getName], not by its clock gate"
    }
    return $gate
}

# Worst slack of the paths into the SRAM's inputs and its gate's enable, out through its outputs, or both.
proc sram_slack {inst scene delay sides} {
    set worst 1e9
    foreach side $sides {
        set direction [dict get {inputs input outputs output} $side]
        set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"]
        if {$side eq "inputs"} { lappend pins [get_pins [[sram_gate $inst] getName]/ENA] }
        set selection [expr {$side eq "inputs" ? [list -to $pins] : [list -through $pins]}]
        foreach path_end [find_timing_paths -path_delay $delay -scene $scene {*}$selection -group_path_count 1 \
            -endpoint_path_count 1] {
            set worst [expr {min($worst, [$path_end slack] * 1e12)}]
        }
    }
    return $worst
}

# Worst hold slack at FF over the SRAM's inputs, each less the wire delay along its path.
proc input_hold_slack {inst} {
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay min -scene func_ff -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1] {
        set wire 0.0
        set previous ""
        foreach point [$path_end points] {
            if {$previous ne "" && [get_property [$point pin] direction] eq "input"} {
                set wire [expr {$wire + [$point arrival] - $previous}]
            }
            set previous [$point arrival]
        }
        set worst [expr {min($worst, ([$path_end slack] - $wire) * 1e12)}]
    }
    return $worst
}

# The net one level up the tree from a clock net, through plain buffers only, or NULL at the root or a clock gate.
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
    return [[[$driver getInst] findITerm A] getNet]
}

# The first move puts a BUFx4 tap in front of the buffer at the SRAM gate, beside the driver of the higher net, and
# later moves take the tap up. The long wire to the gate then hangs on the tap, and the tree sees one small input. With
# the BUFx16f itself hung there, up to 3,000 registers came out over 3 ps later at SS. The tap costs about one
# level, and the first move therefore goes two levels up. A move that does not raise the input hold slack is
# taken back.
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
estimate_parasitics -placement
set moving {}
foreach inst $srams {
    set buffer [[[[[sram_gate $inst] findITerm CLK] getNet] getFirstOutput] getInst]
    dict set levels [$inst getName] 0
    lappend moving [list $inst $buffer NULL]
}
while {[llength $moving]} {
    set moved {}
    foreach entry $moving {
        lassign $entry inst buffer tap
        set before [input_hold_slack $inst]
        if {$before >= $sram_hold_slack} continue
        set mover [expr {$tap eq "NULL" ? $buffer : $tap}]
        set net [[$mover findITerm A] getNet]
        set parent [parent_net $net]
        if {$tap eq "NULL" && $parent ne "NULL"} { set parent [parent_net $parent] }
        if {$parent eq "NULL" || [parent_net $parent] eq "NULL"} continue
        if {$tap eq "NULL"} {
            # The net is named apart from the tap, because a Verilog netlist cannot give a net and an instance one name.
            set name [string map {. _} [$inst getName]]
            set tap [odb::dbInst_create $block $tap_master clock_tap_$name]
            set tap_net [odb::dbNet_create $block clock_tap_net_$name]
            $tap_net setSigType CLOCK
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap_net
            [$tap findITerm Y] connect $tap_net
            $tap setPlacementStatus PLACED
            set location ""
        } else {
            set location [$tap getLocation]
            [$tap findITerm A] disconnect
        }
        [$tap findITerm A] connect $parent
        $tap setLocation {*}[[[$parent getFirstOutput] getInst] getLocation]
        lappend moved [list $inst $buffer $tap $net $location $before]
    }
    estimate_parasitics -placement
    set moving {}
    foreach entry $moved {
        lassign $entry inst buffer tap net location before
        set gain [expr {[input_hold_slack $inst] - $before}]
        set setup [sram_slack $inst func_ss max {inputs outputs}]
        set hold [sram_slack $inst func_ff min outputs]
        if {$gain > 0 && $setup >= $sram_setup_floor && $hold >= $sram_hold_slack} {
            dict incr levels [$inst getName] [expr {$location eq "" ? 2 : 1}]
            lappend moving [list $inst $buffer $tap]
            continue
        }
        puts [format "%s: clock kept off %s, input hold %+.1f ps, setup %.1f ps at SS, output hold %.1f ps at FF" \
            [$inst getName] [[[$tap findITerm A] getNet] getName] $gain $setup $hold]
        [$tap findITerm A] disconnect
        if {$location eq ""} {
            set tap_net [[$tap findITerm Y] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
            odb::dbInst_destroy $tap
            odb::dbNet_destroy $tap_net
        } else {
            [$tap findITerm A] connect $net
            $tap setLocation {*}$location
        }
    }
}
estimate_parasitics -placement
foreach inst $srams {
    puts [format "%s: clock %d levels above its leaf, input hold %.1f ps at FF, %.1f ps without wires" \
        [$inst getName] [dict get $levels [$inst getName]] [sram_slack $inst func_ff min inputs] [input_hold_slack $inst]]
}

# REPAIR
# Setup first at SS in both modes, then hold at FF and SS. The margins cover the step from estimated to routed wires.
# Hold repair pads only the ends that miss its margin. By default it also padded ends that met the margin narrowly.
# On global routes 351 ends missed by 891 ps in all, and it added 1,980 cells at 1,897 pins, where 358 cells gave
# the same slack. The HB delay cells, barred elsewhere by the *xp* pattern, are allowed in hold repair alone,
# because they took 9% fewer cells and 63 um2 less than BUFx2 and BUFx4.
repair_timing -setup -setup_margin 10
repair_hold 5
report_stage 5_2_repair_placed

# LEGALISATION
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 5_2_repair

write_db $build/5_2_repair.odb
write_def $build/5_2_repair.def
