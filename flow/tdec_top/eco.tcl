# ============================================================================
# eco.tcl : top slew, setup, hold and port buffer ECO
# ============================================================================

source [file dirname [info script]]/common.tcl

# The scenes take the partition and register file views along with the
# cells, or every path through a partition would go untimed
lappend slow_libs $::env(BOX_LIBERTY_SLOW) {*}$macro_libs
lappend fast_libs $::env(BOX_LIBERTY_FAST) {*}$macro_libs
open_modes $build_dir/final.odb
defer_partition_hold

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
file delete $report_dir/eco_before_summary.txt

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
report_scenes eco_before

set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters   [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffer on cfg_out_ready
# ----------------------------------------------------------------------------

# Placement repair took out the buffer that this input had, so the port
# drove its one gate directly
set port [$block findBTerm cfg_out_ready]
set pin  [$port getBBox]
set dbu  [$block getDbUnitsPerMicron]
insert_buffer -net [get_nets -of_objects [get_ports cfg_out_ready]] \
    -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name cfg_out_ready_buffer \
    -net_name cfg_out_ready_buffered \
    -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMax]) / $dbu + 1.0}]]

# ----------------------------------------------------------------------------
# Slew and setup on extracted wires
# ----------------------------------------------------------------------------

# The routed repair stops after its rounds with a few top paths some ps short
# of setup and a few dozen pins past their slew limit, mostly where the top's
# own register tree spreads by 70 ps
set eco_setup_margin 5
repair_design -case_ports
repair_timing -setup -setup_margin $eco_setup_margin

# ----------------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------------

# Shift times rst_n against the reset synchronizer's removal and the cfg_in
# inputs against scan_clk, which the func-only repair of the earlier stages
# never saw
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $top_routed_hold_margin
set_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [dict get $locations [$inst getName]]} { incr moved }
}
puts "eco: [llength $changed] new or resized cells, $moved others moved"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# The wires of every net on a new or resized cell go, so that the router
# joins their pins afresh from the new guides
set touched {}
foreach inst $changed {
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
puts $channel "moved        $moved"
puts $channel "rerouted     [dict size $touched]"
puts $channel "markers      $markers"
puts $channel "antennas     [check_antennas -report_file $report_dir/eco_antennas.rpt]"
puts $channel "wiring       [wiring_faults]"
close $channel
