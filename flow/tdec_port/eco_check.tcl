# ============================================================================
# eco_check.tcl : partition ECO database, checks and patch paths
# ============================================================================

source [file dirname [info script]]/../common.tcl

# STAGE start reads the start layout for the paths before the ECO, and
# STAGE eco the ECO's DEF, which it also writes as database and netlist
set stage $::env(STAGE)
read_scene_views
read_def $::env(DEF)
set ::clock_tree_built 1
add_mode func  $::env(SDC)
add_mode shift $::env(SHIFT_SDC)
set_mode func
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
if {$stage eq "eco"} {
    write_db      $build_dir/eco.odb
    write_verilog $build_dir/eco.v

    drt::check_drc -output_file $report_dir/eco_check_drc.rpt
    set source [open $report_dir/eco_check_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $source]]
    close $source
    set channel [open $report_dir/eco_checks.txt w]
    puts $channel "drc          $violations"
    puts $channel "antennas     [check_antennas -report_file $report_dir/eco_antennas.rpt]"
    puts $channel "wiring       [wiring_faults]"
    close $channel
}

# ----------------------------------------------------------------------------
# Paths through the patch
# ----------------------------------------------------------------------------

# Worst paths through each group of nets, setup at SS and hold at FF in
# both modes, with a line of slacks for each group and scene
proc report_patch_paths {file groups} {
    set channel [open $file w]
    set summary {}
    dict for {group names} $groups {
        set nets [get_nets [lmap name $names { string map {[ \\[ ] \\]} [string map {\\ {}} $name] }]]
        foreach {scene delay} {func_slow max shift_slow max func_fast min shift_fast min} {
            set paths [find_timing_paths -through $nets -path_delay $delay -scene $scene -group_path_count 1]
            set slack none
            if {[llength $paths]} { set slack [format %.1f [get_property [lindex $paths 0] slack]] }
            lappend summary [format "%-13s %-11s %-4s %8s" $group $scene $delay $slack]
            puts $channel "==== $group, $scene, $delay"
            with_output_to_variable text {
                report_checks -through $nets -path_delay $delay -scene $scene -fields {slew capacitance fanout} -digits 1
            }
            puts $channel $text
        }
    }
    puts $channel "==== summary"
    puts $channel [join $summary "\n"]
    close $channel
    puts [join $summary "\n"]
}

# The access nets that the ECO stage found, and the predicate's net: the
# lock's own wrap_a before the ECO, the cone's output after it
set groups [dict create count {} spacing_last {}]
set source [open $::env(ACCESS)]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line port name
    regexp {^(\w+)} $port -> group
    dict lappend groups $group $name
}
close $source
if {$stage eq "eco"} { dict set groups wrap_a eco_wrap_a }

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_patch_paths $report_dir/${stage}_paths.txt $groups
report_stage ${stage}_check
report_scenes ${stage}_check
