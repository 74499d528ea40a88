# ============================================================================
# scan_enable.tcl : scan_en and scan_mode settling at their loads
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set corner [setting CORNER]
set ports  {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

set joined [read_flat_design $corner $ports [setting JOINTS]]
if {!$joined} { give_up "no abutted lane net joined to its partition wire" }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [input_file SDC]
set_propagated_clock [all_clocks]

# Shift holds both pins at 1. Here they are data from the same reference as
# every other input, so that each load shows when it settles after a change.
set scan [at_mean_arrival scan_clk]
set controls [get_ports {scan_en scan_mode}]
unset_case_analysis $controls
set_input_delay {*}$scan -min 0 $controls
set_input_delay {*}$scan -max 0 $controls

# ----------------------------------------------------------------------------
# Loads by class
# ----------------------------------------------------------------------------

# Latest arrival at a pin, rise or fall, in ps
proc latest_arrival {pin} {
    set latest {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend latest $value
        }
    }
    if {![llength $latest]} { give_up "no arrival at [get_full_name $pin]" }
    return [tcl::mathfunc::max {*}$latest]
}

# Earliest arrival at a pin, rise or fall, in ps
proc earliest_arrival {pin} {
    set earliest {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend earliest $value
        }
    }
    if {![llength $earliest]} { give_up "no early arrival at [get_full_name $pin]" }
    return [tcl::mathfunc::min {*}$earliest]
}

# Late scan_clk arrival at the clock pin of a load's cell, from the block
# pin, or nothing for a cell without one
proc clock_arrival {pin root} {
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter {name == CLK}]
    if {![llength $clock]} { return {} }
    expr {[rise_arrival $clock max] - $root}
}

# Each mux is an AO22 that takes its select on A1 and the inverted select on
# B1, as tdec_clock_mux and tdec_reset_sync instantiate it
proc select_pins {pattern} {
    set cells [get_cells -hierarchical -quiet -filter {ref_name =~ AO22*} $pattern]
    get_pins -quiet -of_objects $cells -filter {name == A1 || name == B1}
}

set scan_flops [get_cells -hierarchical -quiet -filter {ref_name =~ SDF*}]
set gates      [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
set classes [list \
    "scan flop SE"        scan_en   [get_pins -quiet -of_objects $scan_flops -filter {name == SE}] \
    "clock gate TE"       scan_en   [get_pins -quiet -of_objects $gates -filter {name == SE}] \
    "clock mux select"    scan_mode [select_pins *u_select] \
    "reset bypass select" scan_mode [select_pins *u_bypass]]

# ----------------------------------------------------------------------------
# Latest arrival after each pin changes
# ----------------------------------------------------------------------------

# The earliest arrival bounds how soon after the last scan_clk edge either
# pin may change: a load's own clock arrives its insertion after the edge
# at the block pin, and the hold figure is the largest insertion less
# earliest arrival over the class.
set root [rise_arrival [get_ports scan_clk] max]
puts [format "%-9s %-19s %-10s %6s %9s %11s %9s  %s" from class level loads "latest ps" "earliest ps" "hold ps" "latest load"]
foreach {class control pins} $classes {
    if {![llength $pins]} { give_up "no $class found" }
    set change [latest_arrival [get_ports $control]]
    set early_change [earliest_arrival [get_ports $control]]
    set rows [dict create top {} partitions {}]
    foreach pin $pins {
        set level [expr {[lindex [split [get_full_name $pin] /] 0] in $ports ? "partitions" : "top"}]
        set earliest [expr {[earliest_arrival $pin] - $early_change}]
        set insertion [clock_arrival $pin $root]
        set hold [expr {[llength $insertion] ? $insertion - $earliest : "-"}]
        dict lappend rows $level [list [expr {[latest_arrival $pin] - $change}] $pin $earliest $hold]
    }
    dict for {level loads} $rows {
        if {![llength $loads]} {
            puts [format "%-9s %-19s %-10s %6d %9s %11s %9s" $control $class $level 0 - - -]
            continue
        }
        lassign [lindex [lsort -real -decreasing -index 0 $loads] 0] latest pin
        set earliest [tcl::mathfunc::min {*}[lmap load $loads { lindex $load 2 }]]
        set holds [lmap load $loads { expr {[lindex $load 3] eq "-" ? [continue] : [lindex $load 3]} }]
        set hold [expr {[llength $holds] ? [format %.1f [tcl::mathfunc::max {*}$holds]] : "-"}]

        # The latest path through the load must start at the pin. The fanin
        # walk of the router's timer stops at the partition pins, so paths
        # are asked instead. A select term that a held clock blocks carries
        # no path, and its arrival stands alone.
        foreach path [find_timing_paths -through $pin -path_delay max -unconstrained] {
            set start [get_full_name [get_property $path startpoint]]
            if {$start ne $control} { give_up "[get_full_name $pin] is reached from $start, not $control" }
        }

        puts [format "%-9s %-19s %-10s %6d %9.1f %11.1f %9s  %s" $control $class $level [llength $loads] $latest \
            $earliest $hold [get_full_name $pin]]
    }
}

puts "PASS  scan_en and scan_mode arrivals at $corner"
exit 0
