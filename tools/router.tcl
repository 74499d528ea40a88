# ============================================================================
# router.tcl : the router's own commands behind project procedures
# ============================================================================

# Repair of setup, hold and limits on extracted wires of a routed layout,
# with the routing that each round needs. With missed_only set, hold is
# padded only at the ends that miss the margin, and nothing is kept in hand
# at ends that meet it narrowly.
proc routed_repair {hold_margin top_layer time_limit {skip_design 1} {rounds 2} {missed_only 0}} {
    set options [list -rounds $rounds -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -droute_time_limit $time_limit]]
    if {$skip_design} { lappend options -skip_design }
    if {$missed_only} { lappend options -hold_args [list -hold_missed_only] }
    repair_routed_timing {*}$options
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
