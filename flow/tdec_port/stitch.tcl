# ============================================================================
# stitch.tcl : port partition scan chains stitched by location
# ============================================================================

source [file dirname [info script]]/../common.tcl

open_stage $build_dir/place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Walks back from a clock pin's net through buffers and clock gates to the
# root mux of its tree
proc clock_root {net} {
    global root_of
    set path {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists root_of($name)]} {
            set root $root_of($name)
            break
        }
        lappend path $name
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            set root "none"
            break
        }
        set inst [$driver getInst]
        if {[regexp {(g_lane_clock\\?\[([01])\\?\]\.u_lane_clock|u_core_clock)\.u_select$} [$inst getName] -> match lane]} {
            set root [expr {$lane eq "" ? "core" : "lane$lane"}]
            break
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq "NULL"} {
            set root "none"
            break
        }
        set net [$input getNet]
    }
    foreach name $path { set root_of($name) $root }
    return $root
}

set flops [dict create core {} lane0 {} lane1 {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        error "stitch: [$inst getName] is clocked from $root"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops $root [list $inst $x $y]
}
dict for {root members} $flops { puts "stitch: $root [llength $members] scan flops" }

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine over vertical strips, west to east or east to west
set strip_width 2.0

proc serpentine {members direction} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set strip [expr {int(floor($x / $::strip_width))}]
        if {$direction eq "west"} { set strip [expr {-$strip}] }
        set along [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
    synchronizer_clear_end $ordered
}

# Each chain takes one lane's flops and the core flops of its half of the
# partition, so both chains are about equally long. A chain starts and ends
# on core flops, because a scan port timed against core_clk would otherwise
# meet a lane flop through a crossing bound that counts the core tree on
# one side only.
set core_flops [lsort -real -index 2 [dict get $flops core]]
set split [expr {[llength $core_flops] / 2}]
set middle [expr {[lindex [port_point [$block findBTerm "scan_in\[0\]"]] 0] / double($dbu)}]
foreach chain {0 1} {
    if {$chain == 0} {
        set half [lrange $core_flops 0 [expr {$split - 1}]]
    } else {
        set half [lrange $core_flops $split end]
    }
    set core_west($chain) {}
    set core_east($chain) {}
    foreach member $half {
        if {[lindex $member 1] < $middle} {
            lappend core_west($chain) $member
        } else {
            lappend core_east($chain) $member
        }
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc place_near {inst iterm} {
    set box [[$iterm getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set core_area     [$block getCoreArea]

# The order is kept for the clock tree stage, which orders each segment
# again by leaf buffer
set order_file [open $build_dir/stitch_order.txt w]
set channel [open $report_dir/stitch.txt w]
foreach chain {0 1} {
    set segments [list \
        [serpentine $core_west($chain) west] \
        [serpentine [dict get $flops lane$chain] east] \
        [serpentine $core_east($chain) east]]

    # Input buffer at scan_in
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set buffer  [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set head    [odb::dbNet_create $block scan_in_chain_$chain]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm Y] connect $head
    lassign [port_point $in_port] x y
    $buffer setLocation $x [$core_area yMin]
    $buffer setPlacementStatus PLACED

    # Each segment hands over to the next through a latch on the clock of
    # the segment that ends, open while that clock is low, so the first flop
    # of the next tree cannot take the new bit one shift early.
    set previous $head
    set count 0
    set latches 0
    foreach segment $segments {
        if {$count > 0} {
            set last  [lindex $order end]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_[expr {2 * $chain + $latches}]]
            set latch_out [odb::dbNet_create $block [$latch getName]_out]
            [$latch findITerm D]   connect $previous
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm Q]   connect $latch_out
            place_near $latch [$last findITerm QN]
            set previous $latch_out
            incr latches
        }
        foreach inst $segment {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $order_file [list $chain $latches [$inst getName]]
            incr count
        }
        set order $segment
    }

    # The output buffer was tied low by synthesis
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set out_buffer [$driver getInst]
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts $channel [format "chain %d  flops %5d  segments %s  latches %d  first %s  last %s" \
        $chain $count [join [lmap segment $segments { llength $segment }] /] $latches \
        [[lindex $segments 0 0] getName] [[lindex $segments end end] getName]]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

set enable_buffers 0
set enable_pins 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr enable_pins
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            incr enable_buffers
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts $channel "scan_en_pins    $enable_pins"
puts $channel "scan_en_buffers $enable_buffers"
close $channel
close $order_file

estimate_parasitics -placement
report_stage stitch

write_db $build_dir/stitch.odb
