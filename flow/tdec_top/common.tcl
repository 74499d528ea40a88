# ============================================================================
# common.tcl : procedures of the top's layout stages
# ============================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Hold at a partition input is the partition's own: its view carries the
# hold that its inputs need after the partition's own padding. The top
# repairs those paths only to the sign-off margin, and its own paths to the
# full one, because flat timing showed top hold cells on map_ready costing
# setup that the partition's view had not asked for.
proc repair_top_hold {margin partition_margin} {
    set inputs [get_pins -of_objects [get_cells u_port*] -filter "direction == input"]
    unset_dont_use $::hold_cells
    set_false_path -hold -to $inputs
    repair_timing -hold -hold_margin $margin
    unset_path_exceptions -hold -to $inputs
    repair_timing -hold -hold_margin $partition_margin
    set_dont_use $::hold_cells
}
