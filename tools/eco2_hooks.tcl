# ROUTE OF THE CHANGED NETS
# The router's incremental session places the cells that changed and routes the nets left without wiring.
proc route_changed_nets {} {
    follow_edits
    record_unrouted_nets
    puts "eco2 route: [follow_edits -detailed -route_args {-bottom_routing_layer M2 -top_routing_layer M7}]"
}

# REPAIR OF THE ROUTED CHANGE
# The router's own repair routes and extracts each round again and takes back a round that loses.
proc repair_routed_change {hold_margin setup_margin} {
    global platform
    unset_dont_use HB*xp67_ASAP7_75t_L
    repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_args {-hold_missed_only} \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
    set_dont_use HB*xp67_ASAP7_75t_L
}
