# ============================================================================
# route.tcl : top global route, repair and detailed route
# ============================================================================

source [file dirname [info script]]/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_stage $build_dir/cts.odb $corners
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
defer_partition_hold

# On global routes the repair would also buffer every net into or over a
# partition against crosstalk, which no limit asks for. That took 17,700
# buffers and overflowed the routes at the partitions' pins.
plain_repair

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The M7 stripes reserved in the floorplan are routing obstructions, which
# the routers keep clear of
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $top_routing_adjustment

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
reread_port_budgets
report_stage groute_before_repair

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Hold waits for extracted wires: global routes put the register tree 55 ps
# late at FF, and the repair here added 10,168 hold cells to R27 on paths
# that met without them
global_route -start_incremental
repair_design -case_ports -slew_margin $top_slew_margin
repair_top_setup $top_setup_margin
puts "route: [llength [place_select_inverters]] select inverters moved to their muxes"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage groute
report_clock_hierarchy groute

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

# The first call gives up after a few rounds that do not close, with a few
# hundred markers left at the channel mouths. A second call goes on from
# its wires and clears them.
set markers [route_markers]
if {$markers > 0} {
    detailed_route \
        -output_drc $report_dir/route_drc_second.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -droute_time_limit $top_route_time_limit \
        -verbose 1
    set markers [route_markers]
}
# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The extracted top tree comes out some 20 ps earlier against the partitions
# than the global routes foretold, which fails hold at the map_ready pins.
# Slew and load are mended here too, within the rounds that the router can
# undo: repaired after routing in the ECO, their buffers were legalized far
# from their drivers in the 81% full top, and setup fell to -117.7 ps.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
reread_port_budgets
routed_repair $top_routed_hold_margin M7 $top_route_time_limit 0 6 1
set markers [route_markers]

set channel [open $report_dir/route_markers.txt w]
puts $channel "markers $markers"
close $channel

write_db $build_dir/route.odb
