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

# The model is timed on sign-off's extraction of the partition, which flat
# timing and the partition's own sign-off read too. On the router's own
# extraction the pins and paths carried other loads (pcfg_wr_data[28]
# 10.3 fF against 11.7 fF), and the top read the settings pins up to 13 ps
# kinder at SS than flat timing did.
read_spef $::env(SPEF)

# The SDC's OCV stays on, so that the setup and hold arcs at the pins carry
# it. Without it the arcs left out the partition's OCV, and the top passed
# mapper paths that flat timing failed.
write_timing_model -library_name tdec_port_$corner -cell_name tdec_port $build_dir/tdec_port_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/tdec_port.lef
}
