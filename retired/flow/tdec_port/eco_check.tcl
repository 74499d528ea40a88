# ============================================================================
# eco_check.tcl : partition ECO database, checks and patch paths
# ============================================================================

source [file dirname [info script]]/../common.tcl

# STAGE start reads the start layout, finds the access nets and writes the
# cone's constraints and the paths before the ECO. STAGE eco reads the ECO's
# DEF, which it also writes as database and netlist.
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
# Access nets
# ----------------------------------------------------------------------------

# Synthesis keeps these nets of the lock by name, one for each port of the
# cone. Repair may have buffered them, and the named net is then the one at
# its driver.
if {$stage eq "start"} {
    set access [dict create wrap_a u_pipe.u_lock.wrap_a]
    for {set bit 0} {$bit < 18} {incr bit} {
        dict set access count\[$bit\]        u_pipe.u_lock.count\[$bit\]
        dict set access spacing_last\[$bit\] u_pipe.u_lock.spacing_last\[$bit\]
    }
    set channel [open $::env(ACCESS) w]
    dict for {port name} $access {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "eco: access net $name not found" }
        puts $channel [list $port [$net getName]]
    }
    close $channel
}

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

# The access nets, and the predicate's net: the lock's own wrap_a before
# the ECO, the cone's output after it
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

# ----------------------------------------------------------------------------
# Cone constraints
# ----------------------------------------------------------------------------

proc driver_pin {name} {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            return [get_pins [string map {[ \\[ ] \\]} $pin]]
        }
    }
    error "eco: $name has no driver"
}

# Late arrival at SS, rise and fall
proc late_arrivals {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 1 $pin }
    if {![regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+) f [-\d.]+:([-\d.]+)} $text -> rise fall]} {
        error "eco: no core_clk arrival at [get_full_name $pin]"
    }
    list $rise $fall
}

# Each port of the cone arrives as its access net does on the start layout,
# and the predicate is required where the old one was. The cone is then
# built for these paths alone.
if {$stage eq "start"} {
    set period [get_property [get_clocks core_clk] period]
    set channel [open $::env(CONE_SDC) w]
    puts $channel "create_clock -name core_clk -period $period"
    dict for {port name} [dict remove $access wrap_a] {
        set late [tcl::mathfunc::max {*}[late_arrivals [driver_pin $name]]]
        puts $channel "set_input_delay -clock core_clk $late \[get_ports {$port}\]"
    }
    set wrap [driver_pin [dict get $access wrap_a]]
    set required {}
    foreach transition {rise fall} arrival [late_arrivals $wrap] {
        set paths [find_timing_paths -${transition}_through $wrap -path_delay max -scene func_slow -group_path_count 1]
        lappend required [expr {$arrival + [get_property [lindex $paths 0] slack]}]
    }
    set output [expr {$period - [tcl::mathfunc::min {*}$required]}]
    puts $channel "set_output_delay -clock core_clk [format %.1f $output] \[get_ports wrap_a\]"
    close $channel
}

report_stage ${stage}_check
report_scenes ${stage}_check
