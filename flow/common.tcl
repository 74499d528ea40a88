# ============================================================================
# common.tcl : procedures shared by the layout stages
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------

proc read_views {{corner slow}} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $::macro_lefs { read_lef $lef }
    if {[info exists ::env(BOX_LEF)]} {
        foreach lef $::env(BOX_LEF) { read_lef $lef }
    }
    foreach lib [set ::${corner}_libs] { read_liberty $lib }
    if {[info exists ::env(BOX_LIBERTY)]} {
        foreach lib $::env(BOX_LIBERTY) { read_liberty $lib }
    }
    foreach lib $::macro_libs { read_liberty $lib }
}

proc apply_constraints {} {
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells

    # The SDC may carry these too, with the same values
    set_timing_derate -early $::derate_early -cell_delay
    set_timing_derate -late  $::derate_late  -cell_delay
    set_timing_derate -early $::derate_early -net_delay
    set_timing_derate -late  $::derate_late  -net_delay
    foreach master $::macro_masters {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells]} {
            set_timing_derate -early $::macro_derate_early -cell_delay $cells
            set_timing_derate -late  $::macro_derate_late  -cell_delay $cells
        }
    }
}

proc open_stage {database} {
    read_views
    read_db $database
    apply_constraints
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Places the ports in list order along one stretch of a die edge, from low
# to high coordinate. Bit i goes to layer i mod n, so neighbouring bits share
# a position on two layers, and each layer's pins are spread evenly on its
# own tracks, at least two tracks apart.
proc place_pin_row {ports side from to layers} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set count [llength $layers]

    for {set index 0} {$index < $count} {incr index} {
        set layer_name [lindex $layers $index]
        set layer [$tech findLayer $layer_name]
        set grid  [$block findTrackGrid $layer]
        if {$side eq "left" || $side eq "right"} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set low  [expr {round($from * $dbu)}]
        set high [expr {round($to * $dbu)}]
        set usable {}
        foreach track $tracks {
            if {$track >= $low && $track <= $high} { lappend usable $track }
        }

        set names {}
        for {set bit $index} {$bit < [llength $ports]} {incr bit $count} {
            lappend names [lindex $ports $bit]
        }
        set needed [llength $names]
        if {$needed == 0} continue
        set step [expr {[llength $usable] / double($needed)}]
        if {$step < 2.0} {
            error "place_pin_row: [llength $usable] $layer_name tracks between $from and $to for $needed pins"
        }

        set position 0
        foreach name $names {
            set track [lindex $usable [expr {int(($position + 0.5) * $step)}]]
            set along [expr {double($track) / $dbu}]
            switch $side {
                left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
                right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
                bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
                top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            }
            place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
            incr position
        }
    }
}

# Port names of a bus or a single port, lowest bit first
proc port_bits {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lsort -dictionary $names
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Replaces every DFFHQN with the SDFH of the same drive and threshold. The
# scan flop's QN equals the plain flop's, so no reader changes. Until the
# chains are stitched, SE is on scan_en, which the functional mode holds at
# 0, and SI is on the flop's own QN. Tie cells would take one cell or buffer
# for each of several thousand pins, and the loop gives each QN the one scan
# load that it will carry once stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
        set name  [$inst getName]
        set group [$inst getGroup]
        set nets  {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        if {$group ne "NULL"} { $group addInst $scan }

        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_scan_loop]
            [$scan findITerm QN] connect $output
        }
        [$scan findITerm SI] connect $output
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
    set file $::report_dir/${stage}_timing.txt
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} > $file
    report_checks -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 5 >> $file

    # Cells by threshold, without taps
    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
        dict incr counts $vt
        incr cells
    }

    set summary $::report_dir/${stage}_summary.txt
    set channel [open $summary w]
    puts $channel "wns_ps       [format %.1f [worst_slack -max]]"
    puts $channel "tns_ps       [format %.1f [total_negative_slack -max]]"
    puts $channel "hold_wns_ps  [format %.1f [worst_slack -min]]"
    puts $channel "cells        $cells"
    dict for {vt count} $counts {
        puts $channel [format "cells_%-6s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    close $channel
    report_design_area >> $summary
    report_worst_slack -max
    report_tns
    report_design_area
}
