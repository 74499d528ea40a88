# ============================================================================
# scan.tcl : top scan flop replacement
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage $build_dir/floorplan.odb

set swapped [swap_scan_flops]
puts "scan: $swapped flops replaced"

set channel [open $report_dir/scan.txt w]
puts $channel "scan_flops $swapped"
close $channel

write_db $build_dir/scan.odb
