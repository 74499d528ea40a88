# ============================================================================
# common.tcl : procedures of the top's layout stages
# ============================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../../tools/eco_repair.tcl

# Hold is repaired once on the placement's estimate, after the tree, only
# where it misses, and then on extracted wires after detailed routing to
# the sign-off margin. The estimates before routing put the register tree
# late against the partitions' clock pins at FF, by about 20 ps on the
# placement and 55 ps on global routes, so a margin kept there padded paths
# that met: in R27, 12,000 of the top's 15,113 hold cells sat on map outputs
# and partition outputs whose hold on extracted wires met by 7 ps or more
# without them (record "Top: hold cells and flat timing", section 2).
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before any wire is estimated, it
# picked registers as much as 16 ps off the mean on extracted wires (R28),
# and the repair on extracted wires padded 2,584 map outputs for it. The
# SDC is read again once wires are estimated or extracted, as sign-off picks
# its register on its own extraction.
proc reread_port_budgets {} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# The same for both modes of a session that holds both
proc reread_mode_budgets {} {
    foreach {mode sdc} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
        set_mode $mode
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc repair_top_hold {margin} {
    unset_dont_use $::hold_cells
    missed_hold_repair $margin
    set_dont_use $::hold_cells
}
