# ============================================================================
# views.tcl : abstract and one mode's timing model of the partition
# ============================================================================

source [file dirname [info script]]/../common.tcl

# One corner and one mode a session: with two corners loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top. The
# models of the two modes are merged into the corner's view afterwards.
set corner $::env(CORNER)
set mode   $::env(MODE)
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }
set sdc    [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]
read_views $corner
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]

# The driving cell on the clock pins would count into every arc of the model
set source [open $sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build_dir/views_${corner}_$mode.sdc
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
write_timing_model -library_name tdec_port_$corner -cell_name tdec_port $build_dir/tdec_port_${corner}_$mode.lib

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Early and late rising arrival at a clock pin, from the partition's pin
proc rise_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Clock gates drive a clock and are no sinks of the tree
proc tree_sinks {pins} {
    lmap pin $pins {
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        set pin
    }
}

# The registers' mean is that of at_mean_arrival, each register midway
# between its early and late arrival. The lockup latches are counted apart,
# since one of them can hold the tree's early end.
set clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set registers [tree_sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
set latches   [tree_sinks [all_registers -clock $clock -level_sensitive -clock_pins]]
if {![llength $registers]} { error "$clock reaches no register" }

set figures {}
foreach group {registers latches} {
    set early {}
    set late {}
    set middle {}
    foreach pin [set $group] {
        lassign [rise_arrival $clock $pin] first last
        lappend early $first
        lappend late $last
        lappend middle [expr {($first + $last) / 2}]
    }
    if {![llength $early]} {
        lappend figures 0 - -
        if {$group eq "registers"} { lappend figures - }
        continue
    }
    lappend figures [llength $early] [format %.1f [tcl::mathfunc::min {*}$early]]
    if {$group eq "registers"} { lappend figures [format %.1f [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]] }
    lappend figures [format %.1f [tcl::mathfunc::max {*}$late]]
}

set channel [open $build_dir/tdec_port_${corner}_${mode}_clocks.txt w]
set columns "%-9s %-7s %9s %9s %9s %9s %7s %15s %14s"
puts $channel [format $columns "# clock" corner registers early_ps mean_ps late_ps latches latch_early_ps latch_late_ps]
puts $channel [format $columns $clock $corner {*}$figures]
close $channel

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/tdec_port.lef
}
