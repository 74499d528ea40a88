# ============================================================================
# eco.tcl : top setup, hold and port buffer ECO
# ============================================================================

source [file dirname [info script]]/common.tcl

# The scenes take the partition and register file views along with the
# cells, or every path through a partition would go untimed
lappend slow_libs $::env(BOX_LIBERTY_SLOW) {*}$macro_libs
lappend fast_libs $::env(BOX_LIBERTY_FAST) {*}$macro_libs
open_modes $build_dir/final.odb
defer_partition_hold
hold_lane_nets

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
file delete $report_dir/eco_before_summary.txt

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
reread_mode_budgets
defer_partition_hold
report_scenes eco_before

set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters   [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Placement repair can take out the buffer that a port had, so that the port
# meets its gate or register directly (cfg_out_ready in R16, cfg_out_valid
# in R18). Every port off the abutted lane pins gets one back.
set dbu [$block getDbUnitsPerMicron]
set partition_names [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "tdec_port" ? [$inst getName] : [continue]} }]
set buffered 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength [lmap iterm $iterms { expr {[[$iterm getInst] getName] in $partition_names ? 1 : [continue]} }]]} continue
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set pin [$port getBBox]
    set name [$port getName]
    regsub -all {[][]} $name _ base
    insert_buffer -net [get_nets -of_objects [get_ports $name]] \
        -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${base}_port_buffer \
        -net_name ${base}_port_net \
        -location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$pin yMax]) / $dbu + 1.0}]]
    incr buffered
}
puts "eco: $buffered port buffers put back"

# ----------------------------------------------------------------------------
# Delay on the mapper's ready inputs
# ----------------------------------------------------------------------------

# map{p}_ready runs from its port buffer into the partition's skid buffer
# registers, whose hold the partition pads against its own budget. Flat
# timing reads these paths up to 18 ps worse at FF in func than the top's
# view of the partition (R31), and release 1.2 put a BUFx12f at each ready
# pin for it. Shift now times them too: flat timing at FF asks about 4 ps
# more than the BUFx12f gave, and the top's view at SS, which counts from
# the top's own scan_clk mean 25 ps before the block's, about 30 ps more.
# The hold repair met that with an HB1xp67 in front of the BUFx12f (R33f),
# 52 ps at SS, and left flat setup at SS at +5.1 ps on map4_ready. Each
# ready input therefore gets one BUFx2 at its partition pin instead, about
# 27 ps more than a BUFx12f at SS, and the repair leaves these nets alone.
foreach name $partition_names {
    if {![regexp {^u_port(\d+)$} $name -> index]} continue
    set iterm [[$block findInst $name] findITerm map_ready]
    set box [$iterm getBBox]
    insert_buffer -load_pins [get_pins $name/map_ready] \
        -buffer_cell $ready_delay_cell \
        -buffer_name map_ready_delay_$index \
        -net_name map_ready_delayed_$index \
        -location [list [expr {double([$box xMax]) / $dbu + 2.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set ready_delays [get_cells map_ready_delay_*]
set_dont_touch $ready_delays
foreach cell $ready_delays {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
}
puts "eco: [llength $ready_delays] delay cells on the ready inputs"

# The select inverters stand on their muxes since the route stage
# (place_select_inverters), so nothing is moved here
set relocated {}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The routed repair leaves setup met, and the ECO makes no setup repair of
# its own. Each resized cell's nets are routed again, and in the crowded
# channels some came back 300 um long: 150 sizings took the status read
# paths from +7.7 to -271 ps (R22).

# ----------------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------------

# Shift times scan_in against scan_clk's mean arrival. Sign-off of R26 read
# two of these paths 3 ps short of hold at FF, where the flow saw +10 ps, so
# the hold cell behind each scan_in port buffer takes the slowest size. Shift
# setup on them has over 3 ns in hand.
foreach cell [get_cells scan_in_delay_*] {
    replace_cell $cell HB4xp67_ASAP7_75t_R
}

# Shift times rst_n against the reset synchronizer's removal and the cfg_in
# inputs against scan_clk, which the func-only repair of the earlier stages
# never saw. Only ends that miss the margin are padded: R29's plain repair
# here kept about 35 ps in hand at every end that met narrowly and added
# 2,319 cells for 44 ends that missed, 1,541 of them on map outputs that
# met by 13 ps or more.
repair_top_hold $top_routed_hold_margin

# ----------------------------------------------------------------------------
# Slew on extracted wires
# ----------------------------------------------------------------------------

# The routed repair leaves a few pins past their slew limit behind long
# wires. Their drivers are sized up two steps within their family, in LVT,
# since buffers added here would be legalized far from their drivers.
proc larger_master {master} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_[RL]$} $master -> family drive suffix]} { return {} }
    set larger {}
    foreach cell [get_lib_cells -quiet "*/${family}x*_ASAP7_75t_L"] {
        set name [get_name $cell]
        if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_L\$" $name -> size] && $size > $drive} {
            lappend larger [list $size $name]
        }
    }
    set larger [lsort -integer -index 0 -unique $larger]
    if {![llength $larger]} { return {} }
    lindex $larger [expr {min(1, [llength $larger] - 1)}] 1
}

set resized {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scene $scene }
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} continue
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {$name in $resized} continue
        set target [larger_master [get_property $cell ref_name]]
        if {$target eq ""} continue
        replace_cell $cell $target
        lappend resized $name
    }
}
puts "eco: [llength $resized] drivers sized up for slew"

# ----------------------------------------------------------------------------
# Slew on nets held by case analysis
# ----------------------------------------------------------------------------

# scan_mode and scan_en are constant in both modes, so no repair sees a slew
# on their trees, while sign-off judges it. R24's scan_mode net reached 363 ps
# across 200 um. Pins that break a limit only with the case taken off get
# their drivers sized here, and the modes' own values are put back after.
proc slew_violators {scene} {
    with_output_to_variable text { report_check_types -max_slew -violators -scene $scene }
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        lappend pins $pin
    }
    return $pins
}

# The routing and repair after this step can lengthen a held net: on R34 the
# net into the root clock mux's select inverter came out of them at 337 ps
# against 320 ps. The pins of the held trees are therefore sized down to
# $held_slew_target ps here, below the limit.
proc held_tree_pins {ports} {
    set pins {}
    set pending [lmap port $ports { get_nets -of_objects $port }]
    set done {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [get_full_name $net]
        if {$name in $done} continue
        lappend done $name
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $pin
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
                if {[llength $output]} { lappend pending [get_nets -of_objects $output] }
            }
        }
    }
    return $pins
}

proc held_over_target {ports target} {
    set over {}
    foreach pin [held_tree_pins $ports] {
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $target} { lappend over [get_full_name $pin] }
    }
    return $over
}

set held_ports [get_ports {scan_mode scan_en}]
set held_values {func 0 shift 1}
set held_sized 0
dict for {mode value} $held_values {
    set_mode $mode
    set seen [slew_violators ${mode}_slow]
    unset_case_analysis $held_ports
    for {set round 0} {$round < 3} {incr round} {
        set sized {}
        foreach pin [lsort -unique [concat [slew_violators ${mode}_slow] \
                                         [held_over_target $held_ports $held_slew_target]]] {
            if {$pin in $seen} continue
            set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
            if {![llength $driver]} continue
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {$name in $sized} continue
            set target [larger_master [get_property $cell ref_name]]
            if {$target eq ""} continue
            replace_cell $cell $target
            lappend resized $name
            lappend sized $name
            puts "eco: $name to $target on a net held by case analysis"
        }
        incr held_sized [llength $sized]
        if {![llength $sized]} break
    }
    set_case_analysis $value $held_ports
}
set_mode func
set resized [lsort -unique $resized]
puts "eco: $held_sized drivers sized up on nets held by case analysis"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Cells near a new or resized one may shift to make room, so that none of
# these is pushed far from its net. The wires of any cell that moved go too.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || $name in $relocated} {
        lappend changed $inst
    }
}
set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set areas {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set near 0
    foreach area $areas {
        lassign $area left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set near 1; break }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $changed && [dict exists $locations $name] && [$inst getLocation] ne [dict get $locations $name]} {
        lappend moved $inst
    }
}
puts "eco: [llength $changed] new or resized cells, [llength $moved] others moved"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# The wires of every net on a new, resized or moved cell go, so that the
# router joins their pins afresh from the new guides
set touched {}
foreach inst [concat $changed $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_time_limit $top_route_time_limit \
    -verbose 1
set markers [route_markers]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Nets routed again in the crowded channels can come back far longer, and
# R22's ECO lost 79 ps of setup on the status read paths that way. The
# router's repair on extracted wires mends setup, hold and slew in both
# modes and undoes any round that loses.
# It aims 20 ps past setup and 20% inside the slew limits, since sign-off's
# extraction of R22 read the status read paths 17 ps slower and six pins up
# to 13% past their limit, where the router saw them met.
# Every gain gets a round, since R26's repair stopped after one round at
# +0.8 ps, when no single round gained 0.2% of the period.
source [file dirname [info script]]/../../tools/eco_repair.tcl
routed_repair_margins 20 $top_routed_hold_margin 20 M7 $top_route_time_limit 8 1
set markers [route_markers]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build_dir/eco.odb
write_def     $build_dir/eco.def
write_verilog $build_dir/eco.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
report_scenes eco

set channel [open $report_dir/eco_routing.txt w]
puts $channel "cells        [llength $changed]"
puts $channel "moved        [llength $moved]"
puts $channel "rerouted     [dict size $touched]"
puts $channel "markers      $markers"
puts $channel "antennas     [check_antennas -report_file $report_dir/eco_antennas.rpt]"
puts $channel "wiring       [wiring_faults]"
close $channel
