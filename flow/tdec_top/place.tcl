# ============================================================================
# place.tcl : top placement of its own cells
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage $build_dir/scan.odb

global_placement -timing_driven -virtual_cts -density $top_place_density -keep_resize_below_overflow 0
estimate_parasitics -placement
report_stage gplace
write_db $build_dir/gplace.odb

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
