# ============================================================================
# handoff_read.tcl : one level's hand-off views read back together
# ============================================================================

source [file dirname [info script]]/handoff_load.tcl

# ----------------------------------------------------------------------------
# Files of the level
# ----------------------------------------------------------------------------

set names [list $level.gds $level.lef $level.v ${level}_func.sdc ${level}_shift.sdc]
foreach corner $corners {
    lappend names ${level}_$corner.spef
    if {$level eq $partition} { lappend names ${level}_$corner.lib }
}
foreach name $names { handoff_file $name }

# A GDSII stream opens with its HEADER record
set channel [open $folder/$level.gds rb]
binary scan [read $channel 4] H8 header
close $channel
if {$header ne "00060002"} { give_up "$folder/$level.gds is not a GDSII stream" }

if {[catch { exec grep -q -m1 -x "MACRO $level" $folder/$level.lef }]} {
    give_up "$folder/$level.lef has no MACRO $level"
}

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

set sdc [handoff_file ${level}_$mode.sdc]
set channel [open $sdc]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp $outside_pattern $line]} {
        give_up "$sdc:$number reaches outside the hand-off folder: [string trim $line]"
    }
    # A quiet query would hide a name that matches nothing
    if {[regexp {\s-quiet\M} $line]} {
        give_up "$sdc:$number queries quietly: [string trim $line]"
    }
}
close $channel

# ----------------------------------------------------------------------------
# Views and constraints together
# ----------------------------------------------------------------------------

load_level
checked_read read_sdc $sdc
reread_parasitics
report_annotation

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

# The partition's view carries the arcs of both modes, so each mode times
# the partition pins on its own clocks. A mode that times none has lost the
# view's arcs or its clocks.
if {$level ne $partition} {
    set instances {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $partition} { dict set instances [get_full_name $cell] 1 }
    }
    if {![dict size $instances]} { give_up "$level places no $partition" }

    set checks {}
    foreach {side check} {max setup min hold} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                         -unique_paths_to_endpoint] {
            set pin [get_full_name [get_property $end endpoint]]
            if {![dict exists $instances [string range $pin 0 [expr {[string last / $pin] - 1}]]]} continue
            set clock [get_property $end endpoint_clock]
            dict incr checks "$check [expr {$clock in {{} NULL} ? "unclocked" : [get_name $clock]}]"
        }
    }
    if {![dict size $checks]} { give_up "$level $mode times no pin of its [dict size $instances] partitions" }
    set counts [lmap {key count} [lsort -stride 2 -index 0 $checks] { format "%s %d" $key $count }]
    puts "note  $level $mode partition-pin checks: [join $counts {, }]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach corner $corners {
    set setup [worst_slack -max -scene $corner]
    set hold  [worst_slack -min -scene $corner]
    puts [format "slack %-9s %-5s %s  setup %8.1f ps  hold %8.1f ps" $level $mode $corner $setup $hold]
}

puts "PASS  $level $mode read back from $folder"
exit 0
