# ============================================================================
# route.tcl : port partition global and detailed routing
# ============================================================================

source [file dirname [info script]]/../common.tcl

open_modes $build_dir/cts.odb
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $routing_adjustment

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute_before_repair
report_scenes groute_before_repair

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "route: [gather_lane_padding] lane padding cells moved into the capture columns"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage groute
report_scenes groute
report_trees groute

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -verbose 1

# Hold in both modes on extracted wires, so that the sign-off keeps its
# margin after the estimate's error
routed_repair $routed_hold_margin M6 $route_time_limit 0

set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "route: $antennas antenna violations"

write_db $build_dir/route.odb
