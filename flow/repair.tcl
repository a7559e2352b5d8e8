source flow/setup_scenes.tcl
open_design 5_1_cts
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# SCAN ENABLE TREE
# The buffers that scan stitching gave scan_en stay as they are. Its nets are left to repair, because the stitched
# tree misses the slew limit of 0.32 ns: held whole, the port's net reached 0.75 ns at the first level, and the
# nets inside the tree 0.33 ns at SS.
set_dont_touch [get_cells scan_en_buffer_*]

# PORT BUFFERS
# Every switching port gets a buffer of its own, which repair must not take out again. scan_en, held constant in
# both modes, keeps its own tree, and clk its root buffer.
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

# REPAIR
# Setup first at SS in both modes, then hold at FF and SS. The margins cover the step from estimated to routed wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
report_stage 5_2_repair_placed

# LEGALISATION
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 5_2_repair

write_db $build/5_2_repair.odb
write_def $build/5_2_repair.def
