# ============================================================================
# eco_repair.tcl : the router's repair with margins, for the top's stages
# ============================================================================

# Repair of setup, hold, slew and load on extracted wires of a routed
# layout, aiming past the limits by the given margins, with the routing
# that each round needs and any losing round undone. The slew margin is in
# percent, and case-analysed port nets are repaired too. With every_gain set,
# a round is routed for any gain in slack, not only for 0.2% of the period.
# Setup and limits come first with the hold cells barred, then hold with
# them free and no repair of limits, so that no slew buffer is a delay cell.
# Hold is padded only at the ends that miss the margin.
proc routed_repair_margins {setup_margin hold_margin slew_margin top_layer time_limit rounds {every_gain 0}} {
    set common [list -rounds $rounds -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -droute_time_limit $time_limit]]
    if {$every_gain} { lappend common -all_gains }

    repair_routed_timing {*}$common -skip_hold \
        -design_args [list -slew_margin $slew_margin -case_ports]

    unset_dont_use $::hold_cells
    repair_routed_timing {*}$common -skip_design -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only]
    set_dont_use $::hold_cells
}

# Hold repair that pads only the ends missing the margin, and keeps nothing
# in hand at ends that meet it narrowly; the top's tree stage uses it on the
# placement's estimate, and the ECO on extracted wires
proc missed_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
