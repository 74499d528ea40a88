# ============================================================================
# finish.tcl : port partition fill, final database and reports
# ============================================================================

source [file dirname [info script]]/../common.tcl

open_modes $build_dir/route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells added after routing can break
# spacing to the wires beside them
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/final_drc.rpt
set source [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
report_scenes final
report_trees final

set channel [open $report_dir/final_summary.txt a]
puts $channel "drc          $violations"
puts $channel "antennas     $antennas"
close $channel
