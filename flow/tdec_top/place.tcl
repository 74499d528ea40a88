# ============================================================================
# place.tcl : top placement of its own cells
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage $build_dir/scan.odb

global_placement -timing_driven -virtual_cts -density $top_place_density -keep_resize_below_overflow 0
estimate_parasitics -placement
report_stage gplace
write_db $build_dir/gplace.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group at each region that a late fix is most likely to touch, placed
# at the mean of the region's registers. The status counters lie in two
# channels and the settings around a partition's corner, so those means fall
# on a partition, and the legalizer takes the groups to the nearest free
# rows. Spare flops hang on the root mux output, like every top register.
set block [ord::get_db_block]
set spare_clock [[[[$block findInst u_clock_mux.u_select] findITerm Y] getNet] getName]

proc spare_kinds {counts} {
    concat {*}[lmap {kind count} $counts { list ${kind}_ASAP7_75t_R $count }]
}

insert_spares decoder \
    {u_cfg_decoder.state_q* u_cfg_decoder.op_q* u_cfg_decoder.count_q* u_cfg_decoder.addr_q* u_cfg_decoder.status_q* u_cfg_decoder.region_q*} \
    [spare_kinds $spare_decoder] $spare_clock
insert_spares settings {u_settings.*} [spare_kinds $spare_settings] $spare_clock
insert_spares status {u_status.*} [spare_kinds $spare_status] $spare_clock
insert_spares sweep \
    {u_cnt_sweep.write_row_q* u_cnt_sweep.write_valid_q* u_cnt_sweep.previous_hit_q*} \
    [spare_kinds $spare_sweep] $spare_clock

# Each spine port holds the map of its own partition's channels. The port
# index stands between wildcards, since the database escapes the brackets.
foreach inst [$block getInsts] {
    if {![regexp {^u_port(\d+)$} [$inst getName] -> port]} continue
    insert_spares map$port [list g_spine*${port}*.u_spine.map_*] [spare_kinds $spare_map] $spare_clock
}

hold_lane_nets
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
global_route -verbose -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
