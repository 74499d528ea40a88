# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one level and mode
# ============================================================================

source [file dirname [info script]]/handoff_load.tcl

set project_sdc [input_file SDC]
set layout      [input_file LAYOUT]
set output      $folder/${level}_$mode.sdc

load_level

# ----------------------------------------------------------------------------
# Project constraints on the final layout
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
checked_read read_sdc $project_sdc
set_propagated_clock [all_clocks]
reread_parasitics
report_annotation

set source [open $project_sdc]
set lines [split [read -nonewline $source] "\n"]
close $source

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

# The SDC asked for each clock's mean register arrival. The same call on the
# same session names the clock pin nearest that mean at every corner, and
# the pin's distance from the mean at each corner goes into the comment.
set references {}
set clocks {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\]\s]+)\]} [join $lines "\n"]] {
    lappend clocks $clock
}
foreach clock [lsort -unique $clocks] {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} { give_up "at_mean_arrival $clock gave no reference pin: $words" }
    set pin  [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set name [get_full_name $pin]
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[regexp {[{}\s]} $name]} { give_up "reference pin $name cannot be written in braces" }
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} { give_up "reference pin $name is not found again by its pattern" }

    set distance 0.0
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        set distance [expr {max($distance, abs([dict get $pins $pin] - $mean))}]
    }
    dict set references $clock [list $pattern $distance]
    puts [format "note  %s %s %s at %s, %.1f ps from the mean register arrival at worst" \
        $level $mode $clock $name $distance]
}
if {![dict size $references]} { puts "note  $project_sdc asks for no mean arrival" }

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------

set channel [open $output w]
set banner_rules 0
set propagated   0
set corner_names [join [lrange $corners 0 end-1] ", "]
append corner_names " and [lindex $corners end]"
foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue

    if {[regexp {\[at_mean_arrival\s+([^\]\s]+)\]} $line -> clock]} {
        lassign [dict get $references $clock] pattern distance
        if {!$propagated} {
            puts $channel "# The trees are built. at_mean_arrival propagated every clock as it ran."
            puts $channel "set_propagated_clock \[all_clocks\]"
            puts $channel ""
            set propagated 1
        }
        puts $channel "# The port delays count from the mean $clock arrival at the registers."
        puts $channel "# On the final layout the clock pin below lies within [format %.1f $distance] ps of that"
        puts $channel "# mean at $corner_names, so it stands in for the project's at_mean_arrival."
        set line [string map [list "\[at_mean_arrival $clock\]" \
            "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $line]
    } elseif {![regexp {^\s*#} $line] && [regexp $outside_pattern $line]} {
        close $channel
        file delete $output
        give_up "$project_sdc reaches outside itself: $line"
    }

    puts $channel $line

    # Provenance below the file's banner
    if {[regexp {^# =+$} $line] && [incr banner_rules] == 2} {
        puts $channel ""
        puts $channel "# Hand-off copy of $project_sdc, resolved on $layout"
        puts $channel "# ([clock format [file mtime $layout] -format {%Y-%m-%d %H:%M} -gmt 1] UTC) with its netlist and parasitics."
        puts $channel "# It reads no other file."
    }
}
if {!$propagated} {
    puts $channel ""
    puts $channel "# The trees are built"
    puts $channel "set_propagated_clock \[all_clocks\]"
}
close $channel

puts "PASS  $output written"
exit 0
