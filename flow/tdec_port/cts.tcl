# ============================================================================
# cts.tcl : port partition clock trees and timing repair
# ============================================================================

source [file dirname [info script]]/../common.tcl

read_scene_views
read_db $build_dir/stitch.odb
add_mode func $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------

# Each root mux stands at its functional clock pin, so every tree starts at
# the partition pin and scan_clk takes the longer way.
set core [$block getCoreArea]
foreach {mux port} [list \
        u_core_clock.u_select                  core_clk \
        {g_lane_clock\[0\].u_lane_clock.u_select} {lane_fclk[0]} \
        {g_lane_clock\[1\].u_lane_clock.u_select} {lane_fclk[1]}] {
    set inst   [$block findInst $mux]
    set box    [[$block findBTerm $port] getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, [$box yMin]))}]
    $inst setLocation $x $y
}
detailed_placement

# The capture columns have done their work at placement. Their free sites
# are freed for the delay cells that pad hold on the lane inputs.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Tree wires are priced as M5, where they will be routed, not by the
# platform's clock estimate
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -no_gate_clones

# The tree builder puts a root buffer between each clock pin and its mux.
# It drives one mux input a few microns away and only adds its delay to
# every register, so the mux takes the pin's net again.
set muxes {u_core_clock.u_select g_lane_clock[0].u_lane_clock.u_select g_lane_clock[1].u_lane_clock.u_select}
foreach port {core_clk lane_fclk[0] lane_fclk[1]} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set output [[$buffer findITerm Y] getNet]
        set loads {}
        foreach load [$output getITerms] {
            if {![$load isOutputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[string map {\\ {}} [[$load getInst] getName]] ni $muxes} continue
        set name [$buffer getName]
        $load disconnect
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $load connect $net
        puts "cts: root buffer $name taken out of $port"
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Chain order by leaf
# ----------------------------------------------------------------------------

# Each chain segment is ordered again, leaf buffer by leaf buffer of the new
# trees, so that neighbours in a chain share their clock up to the leaf. A
# link between two leaves carries the OCV of the whole tree at hold, and at
# FF nearly every such link needed a delay cell.
proc nearest_first {items x y} {
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lassign $item key x y
        lappend ordered $key
    }
    return $ordered
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set source [open $build_dir/stitch_order.txt]
set segments [dict create]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line chain segment name
    dict lappend segments "$chain $segment" [$block findInst $name]
}
close $source

foreach chain {0 1} {
    set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    lassign [centre [$block findInst scan_in_buffer_$chain]] x y
    for {set segment 0} {[dict exists $segments "$chain $segment"]} {incr segment} {
        if {$segment > 0} {
            set latch [$block findInst scan_lockup_[expr {2 * $chain + $segment - 1}]]
            [$latch findITerm D] connect $previous
            set previous [[$latch findITerm Q] getNet]
            lassign [centre $latch] x y
        }

        set leaves [dict create]
        foreach inst [dict get $segments "$chain $segment"] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set centres {}
        dict for {leaf members} $leaves {
            set sum_x 0
            set sum_y 0
            foreach inst $members {
                lassign [centre $inst] member_x member_y
                set sum_x [expr {$sum_x + $member_x}]
                set sum_y [expr {$sum_y + $member_y}]
            }
            set count [llength $members]
            lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }

        set order {}
        foreach leaf [nearest_first $centres $x $y] {
            set items [lmap inst [dict get $leaves $leaf] { list $inst {*}[centre $inst] }]
            foreach inst [nearest_first $items $x $y] {
                lappend order $inst
                lassign [centre $inst] x y
            }
        }

        set order [synchronizer_clear_end $order]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
    }

    # The output buffer of scan_out, behind any repeaters on its way
    set driver NULL
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set input [[$driver findITerm A] getNet]
        if {[llength [$input getITerms]] != 2} break
        set net $input
    }
    [$driver findITerm A] connect $previous
}

# Repeaters that only served the old order. Spare buffers and inverters,
# whose outputs are open, are dont_touch and stay.
set removed 1
set repeaters 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            incr repeaters
        }
    }
}
puts "cts: chains ordered by leaf, $repeaters repeaters removed"
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists.
# Scan shift joins as a mode of its own, since all trees then run on
# scan_clk and the lane to core transfers get a hold check.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_mode shift $::env(SHIFT_SDC)
set_mode func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_stage cts_tree
report_scenes cts_tree
report_trees cts_tree

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Hold is padded with delay cells, which the platform bars elsewhere
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "cts: [gather_lane_padding] lane padding cells moved into the capture columns"
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_scenes cts
report_trees cts

write_db $build_dir/cts.odb
