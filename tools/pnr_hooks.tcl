# HOLD REPAIR
# Only the endpoints that miss the margin are padded. By default the router's repair also padded endpoints that met
# it narrowly, about five times the cells for the same slack.
proc repair_hold {margin} {
    unset_dont_use HB*xp67_ASAP7_75t_L
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use HB*xp67_ASAP7_75t_L
}

# HOLD REPAIR ON THE ROUTED DESIGN
# The router's own repair routes and extracts each round again and takes back a round that loses.
# It extracts the wires itself before its first round.
proc repair_routed_hold {hold_margin setup_margin} {
    global platform
    unset_dont_use HB*xp67_ASAP7_75t_L
    repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -skip_design \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_args {-hold_missed_only} \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
    set_dont_use HB*xp67_ASAP7_75t_L
}
