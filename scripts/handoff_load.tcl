# ============================================================================
# handoff_load.tcl : one level's hand-off views in the timer
# ============================================================================

source [file dirname [info script]]/check_views.tcl
source [file dirname [info script]]/../flow/settings.tcl

set level     [setting LEVEL]
set mode      [setting MODE]
set folder    [setting FOLDER]
set partition tdec_port
set corners   {SS TT FF}
set kit_names {SS slow TT typical FF fast}

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------

# Each TT and FF library repeats the cells of the SS one, and tie cells and
# unused outputs have no wire. Bits 91 to 81 of ctx_wr_data are a constant
# spare field, so the partition's view gives them no arc. Each mode of the
# top holds the partitions' clock pins of the other mode low, and their
# views cannot show the clock muxes behind those pins. A scan chain of the
# top may end on spine registers of that spare field, which load only the
# partition's constant zero, so that in func the two scan inputs behind a
# pair of such ends read as one signal (port 7 in R34).
set harmless_messages {
    {^\[WARNING STA-9719\]}
    {^\[WARNING STA-3366\]}
    {^\[WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: u_port}
    {^\[WARNING STA-9716\] .* pin ctx_wr_data\[(8[1-9]|9[01])\] of tdec_port has no timing group}
    {^\[WARNING STA-3792\] a model cannot know that these pins switch as one: u_port[0-7]/scan_in\[[01]\], u_port[0-7]/scan_in\[[01]\]\.}
}

# Runs one read and echoes what it printed. A failed read, or a warning or
# error among its messages, ends the check.
proc checked_read {args} {
    set failed [catch { tee -variable ::read_output -quiet $args } message]
    puts -nonewline $::read_output
    if {$failed} { give_up "[lindex $args 0] failed: $message" }
    set faults {}
    foreach line [split $::read_output "\n"] {
        if {![regexp {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} continue
        set harmless 0
        foreach pattern $::harmless_messages {
            if {[regexp $pattern $line]} { set harmless 1 }
        }
        if {!$harmless} { lappend faults $line }
    }
    if {[llength $faults]} {
        give_up "[lindex $args 0] [lindex $args end]: [llength $faults] warnings or errors, first: [lindex $faults 0]"
    }
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# A hand-off SDC line that matches this reaches outside its own file
set outside_pattern {(^|[\s;\[])(source|open|exec|load|package|at_mean_arrival|mean_clock_arrival)\M|::env|(^|[\s"\{])/[A-Za-z]}

proc handoff_file {name} {
    set path $::folder/$name
    if {![file isfile $path] || [file size $path] == 0} { give_up "hand-off file missing or empty: $path" }
    return $path
}

proc partition_file {name} {
    set path [setting PARTITION]/$name
    if {![file isfile $path] || [file size $path] == 0} { give_up "hand-off file missing or empty: $path" }
    return $path
}

# ----------------------------------------------------------------------------
# Netlist, Liberty and parasitics
# ----------------------------------------------------------------------------

# Every corner is a scene of its own with its own parasitics, so that a
# reference pin can be judged at all three at once
proc load_level {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $::macro_lefs { read_lef $lef }
    if {$::level ne $::partition} { checked_read read_lef [partition_file $::partition.lef] }

    foreach {corner kit} $::kit_names {
        set libraries [concat [set ::${kit}_libs] $::macro_libs]
        foreach lib [set ::${kit}_libs] { read_liberty $lib }
        if {$::level ne $::partition} {
            set view [partition_file ${::partition}_$corner.lib]
            checked_read read_liberty $view
            lappend libraries $view
        }
        dict set ::scene_libraries $corner $libraries
    }
    foreach lib $::macro_libs { read_liberty $lib }

    checked_read read_verilog [handoff_file $::level.v]
    checked_read link_design $::level

    foreach corner $::corners {
        checked_read read_spef -name $corner [handoff_file ${::level}_$corner.spef]
        define_scene $corner -liberty [dict get $::scene_libraries $corner] -spef $corner
    }
    source $::platform/setRC.tcl
}

# A load that the SDC sets after the parasitics is timed wrongly until they
# are read again
proc reread_parasitics {} {
    foreach corner $::corners {
        checked_read read_spef -name $corner [handoff_file ${::level}_$corner.spef]
    }
}

proc report_annotation {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
        give_up "unparsed parasitic annotation report"
    }
    puts "note  $bare drivers without parasitics, tie cells and unused outputs among them"
}
