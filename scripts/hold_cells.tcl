# ============================================================================
# hold_cells.tcl : the top's hold cells by the endpoint that they pad
# ============================================================================

# Reads DATABASE (a routed top) in both modes at SS and FF, on the router's
# extraction (or the placement's estimate), and writes to FIGURES:
#   - the hold cells, their area and their endpoints by endpoint class
#   - for each class, the scene whose hold is worst at its endpoints
#   - for each class, the endpoints by their hold slack without the hold
#     cells on the worst path (the slack less those cells' delay), which is
#     the slack that the repair started from, to within the load the cells
#     add
#   - for the worst endpoints of each class, the clock arrival at launch
#     and at capture
# A hold cell is an HB cell whose name the repair gave (hold*). It pads the
# endpoint of the worst hold path through it at FF, in either mode.

source [file dirname [info script]]/../flow/tdec_top/common.tcl

proc give_up {reason} {
    puts "FAIL  $reason"
    exit 1
}

foreach name {DATABASE FIGURES SHIFT_SDC BOX_LIBERTY_SLOW BOX_LIBERTY_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "setting $name is not given" }
}
if {![file isfile $::env(DATABASE)]} { give_up "database missing: $::env(DATABASE)" }

lappend slow_libs $::env(BOX_LIBERTY_SLOW) {*}$macro_libs
lappend fast_libs $::env(BOX_LIBERTY_FAST) {*}$macro_libs
open_modes $::env(DATABASE)
defer_partition_hold
foreach mode {func shift} {
    set_mode $mode
    defer_partition_hold
}
set_mode func
# A placed stage is timed on the placement's estimate (PARASITICS=placement)
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
# The port budgets' reference register is picked again on these wires
reread_mode_budgets

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scenes {func_fast func_slow shift_fast shift_slow}

# ----------------------------------------------------------------------------
# Hold cells and what they reach
# ----------------------------------------------------------------------------

# The repair names every cell that it adds for hold hold*, but gives some
# of them a plain buffer. Only the delay cells (HB) are counted as hold
# cells, as in the cell counts by kind; the walk to the endpoints passes
# through both.
proc is_hold_cell {inst} {
    expr {[string match HB* [[$inst getMaster] getName]] && [string match hold* [$inst getName]]}
}

proc is_hold_stage {inst} {
    expr {[regexp {^(HB|BUF)} [[$inst getMaster] getName]] && [string match hold* [$inst getName]]}
}

# The endpoint that a hold cell pads: the end of the worst hold path
# through it at FF, in whichever mode is worse, as "pin NAME" or "port NAME"
proc padded_endpoint {inst} {
    set through [get_pins -quiet "[$inst getName]/Y"]
    if {![llength $through]} { return "" }
    set worst ""
    set worst_slack 1e9
    foreach scene {func_fast shift_fast} {
        set_mode [lindex [split $scene _] 0]
        set ends [find_timing_paths -path_delay min -through $through -scenes $scene -group_path_count 1]
        if {![llength $ends]} continue
        set path_end [lindex $ends 0]
        set slack [get_property $path_end slack]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set end [get_property $path_end endpoint]
            set name [get_full_name $end]
            set worst [expr {[string first / $name] < 0 ? "port $name" : "pin $name"}]
        }
    }
    set_mode func
    return $worst
}

set hold_count 0
set hold_area  0.0
set hold_buffers 0
set unpaired 0
set endpoints [dict create]
foreach inst [$block getInsts] {
    if {[is_hold_stage $inst] && ![is_hold_cell $inst]} { incr hold_buffers }
    if {![is_hold_cell $inst]} continue
    incr hold_count
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set hold_area [expr {$hold_area + $area}]
    dict set cell_area [$inst getName] $area
    set sink [padded_endpoint $inst]
    if {$sink eq ""} { incr unpaired; set sink "none" }
    dict set cell_sinks [$inst getName] [list $sink]
    dict lappend endpoints $sink [$inst getName]
}
if {!$hold_count} { give_up "no hold cell in $::env(DATABASE)" }

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------

proc start_kind {path_end} {
    set start [get_property $path_end startpoint]
    set name [get_full_name $start]
    if {[string first / $name] < 0} { return "port" }
    if {[string match u_port* $name]} { return "partition" }
    set cell [get_cells -of_objects $start]
    if {[string match fakeregfile* [get_property $cell ref_name]]} { return "register file" }
    return "register"
}

proc end_class {sink path_end} {
    if {$sink eq "none"} { return "no timed path" }
    if {[string match "port *" $sink]} { return "output port" }
    set sink [lindex $sink 1]
    set pin [file tail $sink]
    set inst [file dirname $sink]
    if {[string match u_port* $inst]} { return "partition input" }
    set odb [[ord::get_db_block] findInst $inst]
    if {$odb eq "NULL"} { return "other" }
    set master [$odb getMaster]
    if {[string match fakeregfile* [$master getName]]} {
        if {[regexp {^(wdata|wmask)_in} $pin]} { return "register file data" }
        if {[regexp {^(waddr|raddr)_in} $pin]} { return "register file address" }
        return "register file enable"
    }
    if {$pin eq "SI"} { return "scan (SI)" }
    if {$pin eq "SE"} { return "scan enable" }
    if {$path_end eq ""} { return "no timed path" }
    switch [start_kind $path_end] {
        port      { return "input port to register" }
        partition { return "partition output to register" }
        "register file" { return "register file to register" }
        default   { return "top register to register" }
    }
}

# The worst hold path to a pin in one scene, or "" where none is timed
proc worst_hold_path {pin scene} {
    set ends [find_timing_paths -path_delay min -to $pin -scenes $scene -group_path_count 1]
    if {![llength $ends]} { return "" }
    return [lindex $ends 0]
}

# Delay of the hold cells on a path
proc hold_delay {path_end} {
    set total 0.0
    set entry {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} { set entry {}; continue }
        set name [get_full_name $inst]
        set odb [[ord::get_db_block] findInst $name]
        if {$odb eq "NULL" || ![is_hold_stage $odb]} { set entry {}; continue }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set entry [get_property $point arrival]
        } elseif {$entry ne ""} {
            set total [expr {$total + [get_property $point arrival] - $entry}]
            set entry {}
        }
    }
    return $total
}

# Early (min) or late (max) rise arrival of core_clk at a clock pin in a
# scene, or "" where none arrives
proc clock_arrival {pin scene side} {
    if {$pin eq ""} { return "" }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {$side eq "min" ? $early : $late}]
        }
    }
    return ""
}

# The clock pin that times a register's or register file's data pin
proc clock_pin_for {pin_name} {
    set inst [file dirname $pin_name]
    set pin  [file tail $pin_name]
    set odb [[ord::get_db_block] findInst $inst]
    if {$odb eq "NULL"} { return "" }
    set master [[$odb getMaster] getName]
    if {[string match fakeregfile* $master]} {
        set clock [expr {[regexp {^(raddr|ren)_in} $pin] || [string match rdata* $pin] ? "rclk" : "wclk"}]
        return [get_pins -quiet $inst/$clock]
    }
    if {[string match u_port* $inst]} { return [get_pins -quiet $inst/core_clk] }
    foreach name {CLK clk} {
        set found [get_pins -quiet $inst/$name]
        if {[llength $found]} { return $found }
    }
    return ""
}

# Clock arrival at a path's launch (early) and capture (late) pins at a
# scene, "-" for a port
proc clock_arrivals {path_end sink scene} {
    set sink [expr {[string match "pin *" $sink] ? [lindex $sink 1] : $sink}]
    set start [get_property $path_end startpoint]
    set launch "-"
    if {[string first / [get_full_name $start]] >= 0} {
        set found [clock_arrival [clock_pin_for [get_full_name $start]] $scene min]
        if {$found ne ""} { set launch $found }
    }
    set capture "-"
    if {![string match "port *" $sink]} {
        set found [clock_arrival [clock_pin_for $sink] $scene max]
        if {$found ne ""} { set capture $found }
    }
    list $launch $capture
}

set classes {}

set class_of [dict create]
set records {}
foreach sink [dict keys $endpoints] {
    set worst_scene ""
    set worst_slack 1e9
    set worst_end ""
    set func_end ""
    foreach scene $scenes {
        if {$sink eq "none"} break
        set target [expr {[string match "port *" $sink] ? [get_ports [lindex $sink 1]] : [get_pins [lindex $sink 1]]}]
        if {[catch { set_mode [lindex [split $scene _] 0] }]} { give_up "no mode for scene $scene" }
        set path_end [worst_hold_path $target $scene]
        if {$path_end eq ""} continue
        set slack [get_property $path_end slack]
        if {$scene eq "func_fast"} {
            set func_end $path_end
            set func_slack $slack
            set func_padding [hold_delay $path_end]
            lassign [clock_arrivals $path_end $sink $scene] func_launch func_capture
            set func_start [get_full_name [get_property $path_end startpoint]]
        }
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_scene $scene
        }
    }
    set_mode func
    set class [end_class $sink $func_end]
    dict set class_of $sink $class
    if {$func_end eq ""} {
        lappend records [list $class $sink none 0 0 0 0 0 -]
        continue
    }
    lappend records [list $class $sink $worst_scene $func_slack $func_padding \
        [expr {$func_slack - $func_padding}] $func_launch $func_capture $func_start]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# A cell counts for the class of its endpoints, or as "shared" where they
# differ
set cell_class [dict create]
dict for {cell sinks} $cell_sinks {
    set kinds [lsort -unique [lmap sink $sinks { dict get $class_of $sink }]]
    dict set cell_class $cell [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "shared"}]
}

set out [open $::env(FIGURES) w]
puts $out "database $::env(DATABASE)"
puts $out [format "hold cells %d, %.1f um2, endpoints %d; plain buffers named by the hold repair %d (not counted)" \
    $hold_count $hold_area [dict size $endpoints] $hold_buffers]
puts $out ""
puts $out [format "%-32s %7s %9s %9s %-38s" class cells area_um2 endpoints "worst scene (endpoints)"]
set order {"register file data" "register file address" "register file enable" "partition input"
           "top register to register" "partition output to register" "register file to register"
           "input port to register" "scan (SI)" "scan enable" "output port" "other" "no timed path" shared}
foreach class $order {
    set cells 0
    set area 0.0
    dict for {cell kind} $cell_class {
        if {$kind ne $class} continue
        incr cells
        set area [expr {$area + [dict get $cell_area $cell]}]
    }
    set ends [lsearch -all -inline -index 0 $records $class]
    if {!$cells && ![llength $ends]} continue
    set by_scene [dict create]
    foreach record $ends { dict incr by_scene [lindex $record 2] }
    set scene_text [join [lmap {scene count} $by_scene { expr {"$scene $count"} }] ", "]
    puts $out [format "%-32s %7d %9.1f %9d %s" $class $cells $area [llength $ends] $scene_text]
}

puts $out ""
puts $out "Endpoints by func FF hold slack without their hold cells, ps"
set bins {-1e9 -40 -20 -10 0 7 15 1e9}
set header [format "%-32s" class]
for {set index 0} {$index < [llength $bins] - 1} {incr index} {
    set low [lindex $bins $index]
    set high [lindex $bins $index+1]
    append header [format " %9s" [expr {$low < -1e8 ? "<$high" : ($high > 1e8 ? ">=$low" : "$low..$high")}]]
}
puts $out $header
foreach class $order {
    set ends [lsearch -all -inline -index 0 $records $class]
    if {![llength $ends]} continue
    set line [format "%-32s" $class]
    for {set index 0} {$index < [llength $bins] - 1} {incr index} {
        set low [lindex $bins $index]
        set high [lindex $bins $index+1]
        set count 0
        foreach record $ends {
            if {[lindex $record 2] eq "none"} continue
            set bare [lindex $record 5]
            if {$bare >= $low && $bare < $high} { incr count }
        }
        append line [format " %9d" $count]
    }
    puts $out $line
}

puts $out ""
puts $out "Worst three endpoints of each class at func FF (slack without hold cells), ps"
puts $out [format "%-32s %8s %8s %8s %8s %8s  %s" class bare padding slack launch capture "endpoint <- startpoint"]
foreach class $order {
    set ends [lsearch -all -inline -index 0 $records $class]
    set ends [lsearch -all -inline -not -index 2 $ends none]
    if {![llength $ends]} continue
    foreach record [lrange [lsort -real -index 5 $ends] 0 2] {
        lassign $record kind sink scene slack padding bare launch capture start
        puts $out [format "%-32s %8.1f %8.1f %8.1f %8s %8s  %s <- %s" $class $bare $padding $slack $launch $capture $sink $start]
    }
}

puts $out ""
puts $out "Mean clock arrival at launch and capture over each class at func FF, ps"
foreach class $order {
    set ends [lsearch -all -inline -index 0 $records $class]
    set ends [lsearch -all -inline -not -index 2 $ends none]
    if {![llength $ends]} continue
    set launch 0.0
    set capture 0.0
    set count 0
    foreach record $ends {
        if {[lindex $record 6] eq "-" || [lindex $record 7] eq "-"} continue
        set launch  [expr {$launch + [lindex $record 6]}]
        set capture [expr {$capture + [lindex $record 7]}]
        incr count
    }
    if {!$count} {
        puts $out [format "%-32s no register at both ends" $class]
        continue
    }
    puts $out [format "%-32s launch %7.1f  capture %7.1f  capture - launch %6.1f  (%d paths)" $class \
        [expr {$launch / $count}] [expr {$capture / $count}] [expr {($capture - $launch) / $count}] $count]
}
puts $out ""
puts $out "Five endpoints of each class"
foreach class $order {
    set ends [lsearch -all -inline -index 0 $records $class]
    foreach record [lrange $ends 0 4] {
        set sink [lindex $record 1]
        puts $out [format "%-32s %s (%d hold cells)" $class $sink [llength [dict get $endpoints $sink]]]
    }
}
close $out
puts "hold_cells: $hold_count hold cells, [dict size $endpoints] endpoints, written to $::env(FIGURES)"
