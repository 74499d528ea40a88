# ============================================================================
# views.tcl : abstract and timing views of the final partition
# ============================================================================

source [file dirname [info script]]/../common.tcl

# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
read_views $corner
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]

# The driving cell on the clock pins would count into every arc of the model
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build_dir/views_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
    if {![string match "*set_driving_cell*" $line]} { puts $channel $line }
}
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The SDC's OCV stays on, so that the setup and hold arcs at the pins carry
# it. Without it the arcs left out the partition's OCV, and the top passed
# mapper paths that flat timing failed.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name tdec_port_$corner -cell_name tdec_port $build_dir/tdec_port_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/tdec_port.lef
}
