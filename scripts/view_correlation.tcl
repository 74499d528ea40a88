# ============================================================================
# view_correlation.tcl : partition pins through the view against flat timing
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set folder  [setting FOLDER]
set corners [setting CORNERS]
set modes   {func shift}
set checks  {setup hold}
set classes {lanes mapper context sweep settings status scan reset}

# A view may read a pin worse than flat timing, never better by more than this
set limit 5.0

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Each table holds a pin's worst setup and hold slack ("-" where no path
# passes it), the port budgets' reference register and the files it read
proc read_table {file} {
    if {![file isfile $file]} { give_up "table missing: $file" }
    set channel [open $file]
    set table [dict create pins {} inputs {} reference {} ended 0]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            input     { dict lappend table inputs [lrange $line 1 end] }
            reference { dict set table reference [lrange $line 1 end] }
            pin       { dict set table pins [lindex $line 1] [lrange $line 2 end] }
            end       { dict set table ended [lindex $line 1] }
        }
    }
    close $channel
    if {[dict get $table ended] != [dict size [dict get $table pins]] || ![dict size [dict get $table pins]]} {
        give_up "table incomplete: $file"
    }
    return $table
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The figure of a pin is its slack through the view less its flat slack,
# in ps, so that a positive figure means the view is kinder. A pin that flat
# timing reads and the view does not is untimed, and fails.
set rows {}
set references {}
foreach corner $corners {
    foreach mode $modes {
        set view [read_table $folder/view_${mode}_$corner.txt]
        set flat [read_table $folder/flat_${mode}_$corner.txt]
        lappend references [list $mode $corner [dict get $view reference] [dict get $flat reference]]

        foreach class $classes {
            foreach check $checks {
                dict set rows $class,$corner,$mode,$check [dict create \
                    worst -1e9 at - through - across - compared 0 over 0 untimed 0 first -]
            }
        }

        set column [dict create setup 2 hold 3]
        dict for {pin fields} [dict get $view pins] {
            set class [lindex $fields 0]
            if {$class ni $classes} continue
            if {![dict exists $flat pins $pin]} { give_up "$pin is in the view's table alone ($mode $corner)" }
            set other [dict get $flat pins $pin]
            foreach check $checks {
                set key $class,$corner,$mode,$check
                set through [lindex $fields [dict get $column $check]]
                set across  [lindex $other [dict get $column $check]]
                if {$across eq "-"} continue
                if {$through eq "-"} {
                    dict update rows $key row {
                        dict incr row untimed
                        if {[dict get $row first] eq "-"} { dict set row first $pin }
                    }
                    continue
                }
                set figure [expr {$through - $across}]
                dict update rows $key row {
                    dict incr row compared
                    if {$figure > $limit} { dict incr row over }
                    if {$figure > [dict get $row worst]} {
                        dict set row worst $figure
                        dict set row at $pin
                        dict set row through $through
                        dict set row across $across
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $folder/report.txt w]
puts $report "Partition pins through the view against flat timing, ps"
puts $report "figure = slack through the view - flat slack of the same pin; over $limit ps fails\n"

foreach file [lsort [glob -directory $folder {view_*.txt} {flat_*.txt}]] {
    foreach input [dict get [read_table $file] inputs] {
        puts $report [format "input      %-16s %s" [file rootname [file tail $file]] [join $input " "]]
    }
}
puts $report ""

foreach entry $references {
    lassign $entry mode corner view flat
    lassign $view clock view_pin view_early view_late
    lassign $flat clock flat_pin flat_early flat_late
    set line [format "reference  %-5s %-2s %-8s view %s %.1f/%.1f, flat %s %.1f/%.1f, view later by %.1f/%.1f" \
        $mode $corner $clock $view_pin $view_early $view_late $flat_pin $flat_early $flat_late \
        [expr {$view_early - $flat_early}] [expr {$view_late - $flat_late}]]
    puts $report $line
    puts "note  [string range $line 11 end]"
}
puts $report ""

puts $report [format "%-9s %-6s %-5s %-5s %9s  %-28s %9s %9s %6s %5s %7s" \
    class corner mode check worst pin view flat pins over untimed]
foreach class $classes {
    foreach corner $corners {
        foreach mode $modes {
            foreach check $checks {
                set row [dict get $rows $class,$corner,$mode,$check]
                set compared [dict get $row compared]
                set worst    [dict get $row worst]
                set untimed  [dict get $row untimed]
                set shown -
                if {$compared} { set shown [format %+.1f $worst] }
                puts $report [format "%-9s %-6s %-5s %-5s %9s  %-28s %9s %9s %6d %5d %7d" \
                    $class $corner $mode $check $shown [dict get $row at] [dict get $row through] \
                    [dict get $row across] $compared [dict get $row over] $untimed]

                set name "$class $corner $mode $check"
                if {$untimed} {
                    judge $name 0 "untimed in the view at $untimed pins that flat timing reads ([dict get $row first])"
                } elseif {!$compared} {
                    puts [format "note  %-28s no pin timed in both" $name]
                } else {
                    judge $name [expr {$worst <= $limit}] [format "%+.1f ps at %s, %d of %d pins over %.0f ps" \
                        $worst [dict get $row at] [dict get $row over] $compared $limit]
                }
            }
        }
    }
}

# Worst of each corner and mode, over every class and check
foreach corner $corners {
    foreach mode $modes {
        set worst -1e9
        set where "no pin timed in both"
        set untimed 0
        foreach class $classes {
            foreach check $checks {
                set row [dict get $rows $class,$corner,$mode,$check]
                incr untimed [dict get $row untimed]
                if {[dict get $row compared] && [dict get $row worst] > $worst} {
                    set worst [dict get $row worst]
                    set where "$class $check at [dict get $row at]"
                }
            }
        }
        set line [format "worst %-2s %-5s %s, %d pin checks untimed in the view" $corner $mode \
            [expr {$worst > -1e9 ? [format "%+.1f ps, %s" $worst $where] : $where}] $untimed]
        puts $report $line
        puts $line
    }
}
close $report

finish
