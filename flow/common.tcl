# ============================================================================
# common.tcl : procedures shared by the layout stages
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../tools/router.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------

# With several corners, each library is read for its own corner
proc read_views {{corners slow}} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $::macro_lefs { read_lef $lef }
    if {[info exists ::env(BOX_LEF)]} {
        foreach lef $::env(BOX_LEF) { read_lef $lef }
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [set ::${corner}_libs] { read_liberty {*}$option $lib }
        # A hardened block has a view for each corner, BOX_LIBERTY_SLOW and so on
        set box_key BOX_LIBERTY_[string toupper $corner]
        if {![info exists ::env($box_key)]} { set box_key BOX_LIBERTY }
        if {[info exists ::env($box_key)]} {
            foreach lib $::env($box_key) { read_liberty {*}$option $lib }
        }
        foreach lib $::macro_libs { read_liberty {*}$option $lib }
    }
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

proc open_stage {database {corners slow}} {
    read_views $corners
    read_db $database
    apply_constraints
}

# ----------------------------------------------------------------------------
# Top column
# ----------------------------------------------------------------------------

# Rounds a length up to a whole number of grid steps, in nanometres
proc grid_ceil {value grid} {
    set step [expr {round($grid * 1000)}]
    expr {(round($value * 1000) + $step - 1) / $step * $step / 1000.0}
}

# The south strip is as tall as an upright counter macro with its halos.
# A partition's M4 and M6 pins lie on its own tracks, and the top's router
# reaches them only where they also lie on the top's, so each partition
# stands on a multiple of both pitches (0.048 and 0.064 um).
proc top_column {partition_height} {
    set master [[ord::get_db] findMaster fakeregfile_128x64]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set macro  [expr {[$master getHeight] / double($dbu)}]
    set strip  [expr {max($::top_strip, $::top_margin + $macro + 2 * $::macro_halo)}]
    set bottom [grid_ceil $strip $::pin_grid]
    set pitch  [grid_ceil [expr {$partition_height + $::top_channel}] $::pin_grid]
    list $bottom $pitch [expr {$bottom + 7 * $pitch + $partition_height}]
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
# Spare cells
# ----------------------------------------------------------------------------

# Mean location of the cells whose names match any of the patterns, in DBU
proc anchor_point {patterns} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "spare anchor matches no cell: $patterns" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Places one group of spare cells in a tight block around its anchor, for
# detailed placement to legalize. Every input is on the group's tie-low
# cells, a few pins to each, and every output stays open. Gates and ties are
# dont_touch so that no repair takes them; flops hang on the clock net given
# and stay free, because the tree builder must reach their clock pins.
proc insert_spares {group anchors kinds clock_net {pins_per_tie 12}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign [anchor_point $anchors] center_x center_y
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tie_master [$db findMaster $::spare_tie_master]
    set clock [$block findNet $clock_net]
    if {$clock eq "NULL"} { error "spare clock net $clock_net not found" }

    set cells {}
    foreach {kind count} $kinds {
        set master [$db findMaster $kind]
        if {$master eq "NULL"} { error "spare kind $kind not in the libraries" }
        for {set i 0} {$i < $count} {incr i} {
            set name spare_${group}_[llength $cells]
            lappend cells [odb::dbInst_create $block $master $name]
        }
    }

    # Square block of cells, four sites apart, centred on the anchor
    set columns [expr {int(ceil(sqrt([llength $cells])))}]
    set index 0
    foreach inst $cells {
        set x [expr {$center_x + ($index % $columns - $columns / 2) * 4 * $site_width}]
        set y [expr {$center_y + ($index / $columns - $columns / 2) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
    }

    set tie_pins 0
    set tie_net NULL
    foreach inst $cells {
        set sequential [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$sequential && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock
                continue
            }
            if {$tie_pins % $pins_per_tie == 0} {
                set tie_index [expr {$tie_pins / $pins_per_tie}]
                set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$tie_index]
                $tie setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block spare_${group}_low$tie_index]
                [$tie findITerm $::spare_tie_pin] connect $tie_net
                set_dont_touch [get_cells spare_${group}_tie$tie_index]
            }
            $iterm connect $tie_net
            incr tie_pins
        }
        if {!$sequential} { set_dont_touch [get_cells [$inst getName]] }
    }
    global_connect

    # A dont_touch net takes no further pin, so the tie nets are held last
    set_dont_touch [get_nets spare_${group}_low*]
    return [llength $cells]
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

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Latency of every register clock pin of one clock in one corner, as the
# mean of its early and late arrival
proc clock_pin_latencies {clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Insertion and skew of each tree, and of the lane capture flops alone
proc report_trees {stage {corners {func_slow func_fast}}} {
    set channel [open $::report_dir/${stage}_trees.txt w]
    puts $channel [format "%-12s %-8s %-8s %6s %9s %9s %9s %9s" tree corner sinks "" min_ps mean_ps max_ps skew_ps]
    foreach corner $corners {
        foreach clock {core_clk lane_fclk0 lane_fclk1} {
            set latencies [clock_pin_latencies $clock $corner]
            set groups [dict create all [dict values $latencies]]
            if {[string match lane* $clock]} {
                dict set groups capture {}
                dict for {pin latency} $latencies {
                    if {[string match *capture_word* $pin]} { dict lappend groups capture $latency }
                }
            }
            dict for {group values} $groups {
                if {![llength $values]} continue
                set low  [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts $channel [format "%-12s %-8s %-8d %6s %9.1f %9.1f %9.1f %9.1f" \
                    $clock $corner [llength $values] $group $low $mean $high [expr {$high - $low}]]
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Clock arrival across the hierarchy
# ----------------------------------------------------------------------------

# Early and late arrival of the rising core_clk edge at a pin, in ps
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

# Insertion inside the hardened partition, from its timing view: midway
# between its early and late clock tree path, at a 40 ps edge on its pin
proc partition_insertion {corner} {
    set key BOX_LIBERTY_[string toupper $corner]
    if {![info exists ::env($key)]} { set key BOX_LIBERTY }
    set source [open [lindex $::env($key) 0]]
    set text [read $source]
    close $source
    set at [string first {pin("core_clk")} $text]
    set sum 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first $kind $text $at]
        regexp -start $at {values\("([^"]+)"\)} $text -> values
        set sum [expr {$sum + [lindex [split $values ,] 4]}]
    }
    expr {$sum / 2}
}

# core_clk at the partition pins, inside the partitions by their views, and
# at the top's own registers, for every corner
proc report_clock_hierarchy {stage} {
    set block [ord::get_db_block]
    set channel [open $::report_dir/${stage}_clock.txt w]
    puts $channel [format "%-7s %-26s %9s %9s %9s" corner group min mean max]
    set registers [::clock_arrival::sinks core_clk]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set internal [partition_insertion $corner]

        set pins {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "tdec_port"} continue
            lassign [rise_arrival [$inst getName]/core_clk $corner] early late
            lappend pins [expr {($early + $late) / 2}]
        }
        set inside [lmap value $pins { expr {$value + $internal} }]
        set own [dict values [dict get $registers $corner]]

        foreach {group values} [list "partition pins" $pins "partition registers" $inside "top registers" $own] {
            puts $channel [format "%-7s %-26s %9.1f %9.1f %9.1f" $corner $group \
                [tcl::mathfunc::min {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
        set every [concat $inside $own]
        puts $channel [format "%-7s %-26s %9.1f" $corner "partition insertion" $internal]
        puts $channel [format "%-7s %-26s %9.1f" $corner "skew across hierarchy" \
            [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
        puts $channel [format "%-7s %-26s %9.1f" $corner "partition pin skew" \
            [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    }
    close $channel
}

# A partition view written before the partition's own tree carries no
# insertion, so hold across the partition edge would be padded against a
# clock some 200 ps early. Those checks wait for the final views.
proc defer_partition_hold {} {
    if {[partition_insertion slow] != 0} return
    set_false_path -hold -to   [get_pins -of_objects [get_cells u_port*] -filter "direction == input"]
    set_false_path -hold -from [get_pins u_port*/core_clk]
}

# Takes the last flop of a chain segment that is not a synchronizer's first
# stage to the end. Ending a segment, a first stage would feed the lockup
# latch or the output port beside its second stage, which the crossing
# check refuses.
proc synchronizer_clear_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $order $index] getName]]} break
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    return [linsert $order end $last]
}

# Moves the delay cells that pad hold on each lane input onto its capture
# flop, so that the lane nets stay inside the capture column. Padding left
# outside the column makes each lane net cross its edge twice, which
# overflows the horizontal tracks there. The port buffers stay at the pins.
proc gather_lane_padding {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match *capture_word* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set net [[$inst findITerm D] getNet]
        while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            if {[llength [$input getBTerms]]} break
            $driver setLocation $x $y
            incr moved
            set net $input
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each mode is timed at SS and FF in scenes of its own, MODE_slow and
# MODE_fast. The scenes exist before the constraints are read, so that port
# budgets find the register arrivals of both corners.
proc read_scene_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach corner {slow fast} {
        foreach lib [set ::${corner}_libs] { read_liberty $lib }
    }
}

proc add_mode {mode sdc} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
    }
    read_sdc -mode $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Both modes on a built tree
proc open_modes {database} {
    read_scene_views
    read_db $database
    set ::clock_tree_built 1
    add_mode func  $::env(SDC)
    add_mode shift $::env(SHIFT_SDC)
    set_mode func
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Worst setup and hold slack of every scene
proc report_scenes {stage} {
    set channel [open $::report_dir/${stage}_summary.txt a]
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            if {[catch { worst_slack -max -scene $scene } setup]} continue
            puts $channel [format "%-12s setup %9.1f  hold %9.1f" $scene $setup [worst_slack -min -scene $scene]]
        }
    }
    close $channel
}
