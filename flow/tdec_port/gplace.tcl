# ============================================================================
# gplace.tcl : port partition global placement
# ============================================================================

source [file dirname [info script]]/../common.tcl

open_stage $build_dir/scan.odb

# Every switching port gets its own buffer, so the output registers do not
# drive the top's wires themselves.
buffer_ports -inputs -outputs

global_placement -timing_driven -virtual_cts -density $place_density

estimate_parasitics -placement
report_stage gplace

write_db $build_dir/gplace.odb
