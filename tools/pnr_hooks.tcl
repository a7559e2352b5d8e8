# HOLD REPAIR
# Only the endpoints that miss the margin are padded. By default the router's repair also padded endpoints that met
# it narrowly, about five times the cells for the same slack.
proc repair_hold {margin} {
    unset_dont_use HB*xp67_ASAP7_75t_L
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use HB*xp67_ASAP7_75t_L
}
