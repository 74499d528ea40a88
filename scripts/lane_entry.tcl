# ============================================================================
# lane_entry.tcl : top lane pins to partition pins, delays
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set corner [setting CORNER]
read_corner $corner
read_liberty [input_file BOX_LIBERTY]
open_layout [input_file DATABASE] [setting BOX_LEF]
read_parasitics [setting SPEF]

# ----------------------------------------------------------------------------
# Lane clocks and derates
# ----------------------------------------------------------------------------

# The partition's figures already count a driving cell at its own pins, so
# the lane ports get no driving cell here and only the top's wire remains.
# The top's SDC is not read for that reason.
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name lane_fclk$lane -period 941 [get_ports "lane_fclk\[$lane\]"]
    set_input_delay -clock lane_fclk$lane 0 [get_ports "lane${lane}_*"]
}
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Delays of the sixteen lanes
# ----------------------------------------------------------------------------

set lane_width 264

proc pins_by_name {pins prefix} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        dict set found [string range $name [string length $prefix] end] $pin
    }
    return $found
}

set figures [open [setting FIGURES] w]
puts $figures "# lane corner data_max_ps data_min_ps clock_max_ps clock_min_ps"

for {set lane 0} {$lane < 16} {incr lane} {
    set port [expr {$lane / 2}]
    set side [expr {$lane % 2}]
    set partition u_port$port

    set outside [pins_by_name [get_ports "lane${lane}_*"] lane${lane}_]
    set inside  [pins_by_name [get_pins -quiet "$partition/lane${side}_*"] $partition/lane${side}_]
    if {[dict size $outside] != $lane_width} { give_up "lane $lane has [dict size $outside] pins, not $lane_width" }

    set data_max -1e9
    set data_min  1e9
    dict for {bit pin} $outside {
        if {![dict exists $inside $bit]} { give_up "lane$lane\_$bit reaches no pin of $partition" }
        set target [dict get $inside $bit]
        set data_max [expr {max($data_max, [rise_arrival $target max] - [rise_arrival $pin max])}]
        set data_min [expr {min($data_min, [rise_arrival $target min] - [rise_arrival $pin min])}]
    }

    set root  [get_ports "lane_fclk\[$lane\]"]
    set entry [get_pins -quiet "$partition/lane_fclk\[$side\]"]
    if {![llength $entry]} { give_up "lane_fclk\[$lane\] reaches no clock pin of $partition" }
    set clock_max [expr {[rise_arrival $entry max] - [rise_arrival $root max]}]
    set clock_min [expr {[rise_arrival $entry min] - [rise_arrival $root min]}]

    puts [format "lane %2d %s  data %6.1f to %6.1f ps  clock %6.1f to %6.1f ps" \
        $lane $corner $data_min $data_max $clock_min $clock_max]
    puts $figures [format "%d %s %.1f %.1f %.1f %.1f" $lane $corner $data_max $data_min $clock_max $clock_min]
}

close $figures
puts "PASS  16 lanes measured at $corner"
exit 0
