# ============================================================================
# router.tcl : the router's own commands behind project procedures
# ============================================================================

# Repair of setup, hold and limits on extracted wires of a routed layout,
# with the routing that each round needs. Limits and setup are repaired
# first with the hold cells barred, and hold after it with them free and no
# repair of limits, so that no slew buffer is a delay cell (R31b put one on
# a long scan net). With missed_only set, hold is padded only at the ends
# that miss the margin, and nothing is kept in hand at ends that meet it
# narrowly.
proc routed_repair {hold_margin top_layer time_limit {skip_design 1} {rounds 2} {missed_only 0}} {
    set common [list -rounds $rounds -setup_margin 0 \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -droute_time_limit $time_limit]]

    set limits [list {*}$common -skip_hold]
    if {$skip_design} { lappend limits -skip_design }
    repair_routed_timing {*}$limits

    set hold [list {*}$common -skip_design -hold_margin $hold_margin]
    if {$missed_only} { lappend hold -hold_args [list -hold_missed_only] }
    unset_dont_use $::hold_cells
    repair_routed_timing {*}$hold
    set_dont_use $::hold_cells
}

# A clock tree built with no skew on purpose, balanced within -max_skew
# alone. Timing-driven, the top's register tree spread its arrivals over
# about 110 ps on the placement's estimate (R32a).
proc balanced_clock_tree {args} {
    clock_tree_synthesis {*}$args -no_timing
}

# Mends the router's markers and returns the count left
proc route_markers {} {
    finish_route
}

# Opens, dead ends and rings by metal alone
proc wiring_faults {} {
    check_wiring
}

# The crosstalk buffers and the rows of buffers around hardened blocks,
# which no limit asks for, are left out
proc plain_repair {} {
    set_signoff_parts -noise_cures 0 -block_copies 0
}
