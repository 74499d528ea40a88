# ============================================================================
# common.tcl : procedures of the top's layout stages
# ============================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../../tools/eco_repair.tcl

# Hold is repaired once on the placement's estimate, after the tree, only
# where it misses, and then on extracted wires after detailed routing and
# in the ECO, where it misses the sign-off margin. Setup repair sets hold
# aside (repair_top_setup). The estimates before routing put the register tree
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

# Setup repair with hold set aside. The repair also pads hold that it finds
# short, with plain buffers while the delay cells are barred; on the global
# routes of R29 it added 1,677 such buffers at FF on partition outputs and
# scan inputs that the estimate put 28 ps short, and 197 on the placement.
# Hold is repaired on its own, on the placement where it misses and then on
# extracted wires.
proc repair_top_setup {margin} {
    set clocks [all_clocks]
    set_false_path -hold -from $clocks -to $clocks
    repair_timing -setup -setup_margin $margin
    unset_path_exceptions -hold -from $clocks -to $clocks
}

# The clock and reset muxes are built from kit cells that repair leaves
# alone. The placer set a reset bypass inverter 80 um from its mux, and its
# INVx2 drove that wire with 451 ps of slew at sign-off. Each select
# inverter is put on its mux before detailed routing, so that the wire that
# then runs to it is routed and extracted, and the ECO's sizing of nets held
# by case analysis sees it. Moved in the ECO after extraction (R30b), the
# clock mux's inverter left a 145 um input wire behind a BUFx2 that no check
# saw (370 ps at sign-off).
proc place_select_inverters {} {
    set relocated {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {\.u_(bypass|select)_inv$} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            $inst setLocation $x $y
            lappend relocated [$inst getName]
        }
    }
    return $relocated
}

# Each lane port abuts its partition pin, so its net has no top wire, and
# the partition times the lane window at that pin (Chixoy-TDEC integration
# notes, section 3). A repair cell on such a net would need top wires
# across the partition's edge: the ECO of R34's first layout padded lane A's
# bit 4 of every port in shift at FF, where it met by 15.9 ps against the
# 16 ps margin, and its buffers shorted the partitions' pins. The nets are
# held from every repair; the flag is kept in the database.
proc hold_lane_nets {} {
    set ports [get_ports {lane*_data* lane*_valid lane*_cws lane*_uncorr lane*_chan*}]
    set nets [get_nets -of_objects $ports]
    set_dont_touch $nets
    puts "lane nets held from repair: [llength $nets]"
}

proc repair_top_hold {margin} {
    unset_dont_use $::hold_cells
    missed_hold_repair $margin
    set_dont_use $::hold_cells
}
