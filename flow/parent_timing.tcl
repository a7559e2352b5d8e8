# SESSION
# One corner, mode and way of timing: netlist (read_spef -path, clk ideal at the parent's pin), stitched (netlist
# with the block's port nets read as nets of the parent), model (the corner's timing model), and two that tell
# causes apart, driven (stitched with clk driven as in the block's constraints) and block (the block alone).
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PARENT_CORNER)
set mode $::env(PARENT_MODE)
set view $::env(PARENT_VIEW)
set out $::env(PARENT_OUT)
if {$corner ni {SS FF} || $view ni {netlist stitched driven block model}} { error "corner $corner or view $view unknown" }

# LIBRARIES
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$view eq "model"} {
    read_liberty $::env(BLOCK_MODEL)
} else {
    read_verilog $::env(BLOCK_NETLIST)
}
if {$view eq "block"} {
    link_design hoodoo_rmd
} else {
    read_verilog $::env(PARENT_NETLIST)
    link_design hoodoo_rmd_parent
    if {[llength [get_cells u_rmd]] != 1} { error "the parent holds no instance u_rmd" }
}

# PARASITICS
# The block's SPEF on the block's instance. The parent's own wires are ideal: each port joins the pin directly.
set stream [open $out/annotation_${mode}_${corner}_$view.txt w]
if {$view ne "model"} {
    if {$view eq "block"} {
        read_spef $::env(BLOCK_SPEF)
    } else {
        read_spef -path u_rmd $::env(BLOCK_SPEF)
        if {$view in {stitched driven}} { read_spef $::env(PORT_NETS_SPEF) }
    }
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    puts $stream $text
    # A driver whose net has loads must be annotated, but for the nets of the block's ports where they are not
    # stitched. Their drivers are the parent's ports, or their loads lie partly outside the block.
    set missing 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} { incr missing; puts $stream "LOADED AND UNANNOTATED $name" }
    }
    if {$missing} { close $stream; error "$missing loaded drivers of the block have no parasitics" }
}
close $stream

set ::clock_tree_built 1
read_sdc $::env(PARENT_SDC)
set_propagated_clock [get_clocks clk]
check_setup -verbose

# REFERENCE REGISTER
# The port budgets count from the clock arrival at one register of the block, early on hold and late on setup.
# Its arrivals here let the models' session clock the parent's port registers alike.
if {$view ne "model"} {
    set reference [get_full_name [lindex [at_mean_arrival clk] end]]
    set file $out/reference_${mode}_${corner}_$view.txt
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $reference]
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no arrival at $reference: $text" }
    set stream [open $file w]
    puts $stream "$reference $early $late"
    close $stream
}

# EVERY ENDPOINT
# check, whether the endpoint is a port of the parent, slack in ps, endpoint, startpoint
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set stream [open $out/endpoints_${mode}_${corner}_$view.tsv w]
set count 0
foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    puts $stream [join [list [$end check_role] [[$end pin] is_top_level_port] \
        [format %.4f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]] \t]
    incr count
}
close $stream
if {!$count} { error "no timed endpoint" }
puts "$count endpoints, worst [format %.4f [expr {[sta::worst_slack_cmd $delay] * 1e12}]] ps"

# EVERY PORT
# The worst path that starts at an input or ends at an output: port, direction, slack in ps, the path's other end
set stream [open $out/ports_${mode}_${corner}_$view.tsv w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { puts $stream [join [list $name $direction untimed -] \t]; continue }
    set path [lindex $paths 0]
    set other [expr {$direction eq "input" ? [get_full_name [$path pin]] : [get_full_name [get_property $path startpoint]]}]
    puts $stream [join [list $name $direction [format %.4f [expr {[$path slack] * 1e12}]] $other] \t]
}
close $stream

# THE WORST PATHS, IN FULL
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $out/paths_${mode}_${corner}_$view.rpt
