# ============================================================================
# place.tcl : port partition repair and legal placement
# ============================================================================

source [file dirname [info script]]/../common.tcl

open_stage $build_dir/gplace.odb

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
