# ============================================================================
# finish.tcl : top fill, final database and reports
# ============================================================================

source [file dirname [info script]]/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_stage $build_dir/route.odb $corners
set_propagated_clock [all_clocks]
defer_partition_hold

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
reread_port_budgets
report_stage final
report_clock_hierarchy final

set channel [open $report_dir/final_routing.txt w]
puts $channel "antennas     [check_antennas -report_file $report_dir/final_antennas.rpt]"
puts $channel "wiring       [wiring_faults]"
close $channel
