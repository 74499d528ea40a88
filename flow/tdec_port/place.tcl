# ============================================================================
# place.tcl : port partition repair and legal placement
# ============================================================================

source [file dirname [info script]]/../common.tcl

open_stage $build_dir/gplace.odb

# The drivers of the lock's count compare inputs and wrap predicate, which
# synthesis kept for a metal-only fix, stay as built, so that the nets keep
# their names. Restructuring in the repair below took the drivers of
# count[3:0] and their names with them. The nets themselves may still be
# buffered, since holding them whole cost the lock's worst path 19 ps.
set eco_nets [get_nets {u_pipe.u_lock.count[*] u_pipe.u_lock.spacing_last[*] u_pipe.u_lock.wrap_a}]
set_dont_touch [get_cells -of_objects [get_pins -of_objects $eco_nets -filter "direction == output"]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each group stands beside the logic that a late fix is most likely to
# change, and is sized from the cone of such a fix. The lock's group is LVT
# because its count compare sits on the pair's one-cycle lock path.
set block [ord::get_db_block]
set core_clock [[[$block findInst u_core_clock.u_select] findITerm Y] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

insert_spares lock {u_pipe.u_lock.count[*] u_pipe.u_lock.spacing_last[*] u_pipe.u_lock.wrap_a} {
    INVx1_ASAP7_75t_L    35
    NAND2x1_ASAP7_75t_L   3
    NOR2x1_ASAP7_75t_L    3
    AOI21x1_ASAP7_75t_L   8
    OAI21x1_ASAP7_75t_L   7
    AOI22x1_ASAP7_75t_L   5
    OAI22x1_ASAP7_75t_L   9
    AO22x1_ASAP7_75t_L    9
    XOR2x1_ASAP7_75t_L    2
    XNOR2x1_ASAP7_75t_L   2
    BUFx2_ASAP7_75t_L     2
    SDFHx1_ASAP7_75t_L    2
} [$core_clock getName] [$scan_enable getName]

insert_spares settings {u_pipe.u_settings.*} {
    INVx1_ASAP7_75t_R     8
    NAND2x1_ASAP7_75t_R   3
    NOR2x1_ASAP7_75t_R    2
    AOI21x1_ASAP7_75t_R   3
    OAI21x1_ASAP7_75t_R   2
    AOI22x1_ASAP7_75t_R   3
    OAI22x1_ASAP7_75t_R   1
    AO22x1_ASAP7_75t_R    2
    XOR2x1_ASAP7_75t_R    1
    XNOR2x1_ASAP7_75t_R   1
    BUFx2_ASAP7_75t_R     1
    SDFHx1_ASAP7_75t_R    3
} [$core_clock getName] [$scan_enable getName]

insert_spares deltas {u_pipe.u_deltas.*} {
    INVx1_ASAP7_75t_R     7
    NAND2x1_ASAP7_75t_R   7
    NOR2x1_ASAP7_75t_R    3
    AOI21x1_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R   1
    AOI22x1_ASAP7_75t_R   2
    AO22x1_ASAP7_75t_R    3
    XOR2x1_ASAP7_75t_R    2
    XNOR2x1_ASAP7_75t_R   1
    BUFx2_ASAP7_75t_R     1
    SDFHx1_ASAP7_75t_R    4
} [$core_clock getName] [$scan_enable getName]

insert_spares status {u_front.pstat_* u_front.drop_backlog*} {
    INVx1_ASAP7_75t_R     4
    NAND2x1_ASAP7_75t_R   4
    NOR2x1_ASAP7_75t_R    2
    AOI21x1_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R   1
    AOI22x1_ASAP7_75t_R   2
    AO22x1_ASAP7_75t_R    2
    XOR2x1_ASAP7_75t_R    1
    XNOR2x1_ASAP7_75t_R   1
    BUFx2_ASAP7_75t_R     1
    SDFHx1_ASAP7_75t_R    3
} [$core_clock getName] [$scan_enable getName]

insert_spares skid {u_pipe.u_skid.control* u_pipe.u_skid.valid*} {
    INVx1_ASAP7_75t_R     3
    NAND2x1_ASAP7_75t_R   3
    NOR2x1_ASAP7_75t_R    2
    AOI21x1_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R   1
    AOI22x1_ASAP7_75t_R   3
    AO22x1_ASAP7_75t_R    1
    XOR2x1_ASAP7_75t_R    1
    BUFx2_ASAP7_75t_R     1
    SDFHx1_ASAP7_75t_R    3
} [$core_clock getName] [$scan_enable getName]

# ----------------------------------------------------------------------------
# Lane port buffers
# ----------------------------------------------------------------------------

# Each lane pin's buffer stands inside the lane's FIFO fence, 2 um from its
# east edge and at its pin's height. Left free, legalization pushed the
# buffers out of the capture column to just past the fence, and once both
# fences ended at one width the lane wires, which cross that edge out and
# back, overflowed global routing there. The wire out and back stays on
# purpose: it carries much of each lane input's hold delay, and buffers at
# the pins took about 1,580 more delay cells.
set dbu [$block getDbUnitsPerMicron]
foreach lane {0 1} {
    set group [$block findGroup fifo_lane$lane]
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set edge  [expr {[$fence xMax] - 2 * $dbu}]
    foreach bterm [$block getBTerms] {
        if {![string match lane${lane}_* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set buffer [$iterm getInst]
            lassign [$buffer getLocation] x y
            $buffer setLocation [expr {$edge - [[$buffer getMaster] getWidth]}] $y
            $group addInst $buffer
        }
    }
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports

detailed_placement

# map_ready reaches every skid buffer register within its budget only
# through a tree that repair_design alone does not build
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
global_route -verbose -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
