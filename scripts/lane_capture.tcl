# ============================================================================
# lane_capture.tcl : lane input timing inside the partition
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set corner [setting CORNER]
read_corner $corner
open_layout [input_file DATABASE]
read_sdc [input_file SDC]
read_parasitics [setting SPEF]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Lanes A and B
# ----------------------------------------------------------------------------

set lane_width   264
set capture_name {u_front.gen_lane\[%d\].capture_word*/CLK}

set figures [open [setting FIGURES] w]
puts $figures "# lane corner setup_ps hold_ps insertion_ps skew_ps flops"

foreach lane {0 1} name {A B} {
    set inputs [get_ports "lane${lane}_data* lane${lane}_valid lane${lane}_cws lane${lane}_uncorr lane${lane}_chan*"]
    set clocks [get_pins -quiet [format $capture_name $lane]]
    if {[llength $inputs] != $lane_width} { give_up "lane $name has [llength $inputs] input pins, not $lane_width" }
    if {[llength $clocks] != $lane_width} { give_up "lane $name has [llength $clocks] capture flops, not $lane_width" }

    set setup 1e9
    set hold  1e9
    foreach port $inputs {
        set setup [expr {min($setup, [get_property $port slack_max])}]
        set hold  [expr {min($hold,  [get_property $port slack_min])}]
    }
    # An unconstrained input has infinite slack
    if {$setup > 1e6 || $hold > 1e6} { give_up "lane $name has unconstrained inputs" }

    # Late arrivals only, so that the skew is the tree's own spread and
    # not the derates'
    set root [rise_arrival [get_ports "lane_fclk\[$lane\]"] max]
    set latest   -1e9
    set earliest  1e9
    foreach pin $clocks {
        set arrival [expr {[rise_arrival $pin max] - $root}]
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    set skew [expr {$latest - $earliest}]

    puts [format "lane %s %s  setup %8.1f ps  hold %8.1f ps  insertion %7.1f ps  skew %6.1f ps  %d flops" \
        $name $corner $setup $hold $latest $skew [llength $clocks]]
    puts $figures [format "%s %s %.1f %.1f %.1f %.1f %d" $name $corner $setup $hold $latest $skew [llength $clocks]]
}

close $figures
puts "PASS  lanes A and B measured at $corner"
exit 0
