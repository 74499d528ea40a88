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
# Slack
# ----------------------------------------------------------------------------

foreach corner $corners {
    set setup [worst_slack -max -scene $corner]
    set hold  [worst_slack -min -scene $corner]
    puts [format "slack %-9s %-5s %s  setup %8.1f ps  hold %8.1f ps" $level $mode $corner $setup $hold]
}

puts "PASS  $level $mode read back from $folder"
exit 0
