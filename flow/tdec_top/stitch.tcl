# ============================================================================
# stitch.tcl : top scan chains through its flops and partitions
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage $build_dir/place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The spare flops join the chains, so that a flop that a later fix takes
# still shifts. Each becomes the scan flop of its drive where it stands, with
# its test enable on the enable net of the nearest scan flop. A tie net that
# is dont_touch lets no pin go, so its mark is lifted during the swap.
set enables {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend enables [list {*}[$inst getLocation] [[$inst findITerm SE] getNet]]
}

proc nearest_enable {x y} {
    set best NULL
    set best_distance 1e12
    foreach enable $::enables {
        lassign $enable enable_x enable_y net
        set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set spare_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set tie   [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    unset_dont_touch [get_nets [$tie getName]]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan findITerm D]   connect $tie
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE]  connect [nearest_enable $x $y]
    [$scan findITerm QN]  connect [odb::dbNet_create $block ${name}_qn]
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
    set_dont_touch [get_nets [$tie getName]]
    incr spare_flops
}
global_connect
puts "stitch: $spare_flops spare flops made scan flops"

# ----------------------------------------------------------------------------
# Scan flops of the top
# ----------------------------------------------------------------------------

# Every top register hangs on the output of the root clock mux
set clock_net [[[$block findInst u_clock_mux.u_select] findITerm Y] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "stitch: [$inst getName] is not clocked from the root mux"
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -real -index 2 $flops]
puts "stitch: [llength $flops] top scan flops"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Serpentine over horizontal strips. The segment runs towards the
# partition's scan pin and ends on the flop nearest to it. A synchronizer's
# first stage never ends a segment, since it would feed the lockup latch.
set strip_height 2.16

proc serpentine {members pin_x pin_y} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set strip [expr {int(floor($y / $::strip_height))}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst $x $y]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    lassign [lindex $ordered 0] - - - x_first y_first
    lassign [lindex $ordered end] - - - x_last y_last
    if {hypot($x_first - $pin_x, $y_first - $pin_y) < hypot($x_last - $pin_x, $y_last - $pin_y)} {
        set ordered [lreverse $ordered]
    }
    set ordered [lmap entry $ordered { lindex $entry 2 }]

    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $ordered $index] getName]]} break
    }
    set last [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    lappend ordered $last
    return $ordered
}

# The flops are cut by height into eight equal groups, one for each port,
# and each group into a west and an east half for the port's two chains,
# so all sixteen top segments are about equally long.
set ports    8
set per_port [expr {double([llength $flops]) / $ports}]
for {set port 0} {$port < $ports} {incr port} {
    set first [expr {int(round($port * $per_port))}]
    set last  [expr {int(round(($port + 1) * $per_port)) - 1}]
    set group [lsort -real -index 1 [lrange $flops $first $last]]
    set split [expr {[llength $group] / 2}]
    set members([expr {2 * $port}])     [lrange $group 0 [expr {$split - 1}]]
    set members([expr {2 * $port + 1}]) [lrange $group $split end]
}

# The scan pins are on the south edge, and func mode times their paths in
# one core_clk period. A chain bound for a northern port therefore first
# takes single flops of the groups below, one about every 100 um of height,
# so that no hop is longer than that.
set stone_pitch 100.0
set partition_east [expr {[[[$block findInst u_port0] getBBox] xMax] / double($dbu)}]
set spine_x [expr {$partition_east + ([[$block getDieArea] xMax] / double($dbu) - $partition_east) / 2}]
set stone_names {}
for {set index 0} {$index < 2 * $ports} {incr index} {
    set stones($index) {}
    set heights [lmap member $members($index) { lindex $member 2 }]
    set goal [expr {[tcl::mathfunc::min {*}$heights] - $stone_pitch / 2}]
    for {set y $stone_pitch} {$y < $goal} {set y [expr {$y + $stone_pitch}]} {
        set best {}
        set best_distance 1e9
        foreach member $flops {
            lassign $member inst x_flop y_flop
            if {[$inst getName] in $stone_names} continue
            if {[string match *sync_stage* [$inst getName]]} continue
            set distance [expr {hypot($x_flop - $spine_x, $y_flop - $y)}]
            if {$distance < $best_distance} {
                set best $member
                set best_distance $distance
            }
        }
        lappend stones($index) $best
        lappend stone_names [[lindex $best 0] getName]
    }
}
for {set index 0} {$index < 2 * $ports} {incr index} {
    set kept {}
    foreach member $members($index) {
        if {[[lindex $member 0] getName] ni $stone_names} { lappend kept $member }
    }
    set members($index) $kept
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The placement buffered each scan_in wire all the way to its partition.
# Only the buffer at the port is kept, and the rest of that repeater chain
# is removed, since the chain now leaves from the south.
proc lead_in {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set port_buffer [[lindex [$net getITerms] 0] getInst]
    set head [[$port_buffer findITerm Y] getNet]
    while {1} {
        set repeater NULL
        foreach iterm [$head getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set repeater [$iterm getInst]
            }
        }
        if {$repeater eq "NULL"} break
        set next [[$repeater findITerm Y] getNet]
        set loads [lsearch -all -inline -not [$next getITerms] [$repeater findITerm Y]]
        odb::dbInst_destroy $repeater
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $head
        }
        odb::dbNet_destroy $next
    }
    return $head
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set scan_in_delay_master [$db findMaster HB2xp67_ASAP7_75t_R]

set channel [open $report_dir/stitch.txt w]
puts $channel [format "%-6s %-5s %6s %7s %9s %9s  %s" chain port flops stones y_low y_high "last flop"]
for {set index 0} {$index < 2 * $ports} {incr index} {
    set port  [expr {$index / 2}]
    set chain [expr {$index % 2}]
    set partition [$block findInst u_port$port]
    set scan_pin [$partition findITerm "scan_in\[$chain\]"]
    set head [lead_in $index]
    set pin_box [$scan_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

    set order [concat \
        [lmap member $stones($index) { lindex $member 0 }] \
        [serpentine $members($index) $pin_x $pin_y]]
    $scan_pin disconnect

    # Shift times scan_in against scan_clk's mean arrival, which func mode,
    # where hold is repaired, does not see. A hold cell ahead of the first
    # flop covers the few ps that this leaves short at FF.
    set delay [odb::dbInst_create $block $scan_in_delay_master scan_in_delay_$index]
    set delayed [odb::dbNet_create $block scan_in_delayed_$index]
    [$delay findITerm A] connect $head
    [$delay findITerm Y] connect $delayed
    set first [lindex $order 0]
    set box [$first getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED

    set previous $delayed
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The top segment hands over to the partition through a latch that is
    # open while the top clock is low, so the partition's first flop cannot
    # take the new bit one shift early. The latch stands at the partition's
    # pin: func mode times its output in half a period, and the long wire
    # from the spine then lies ahead of it, where it has the whole period.
    set tail  [lindex $order end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
    set latch_out [odb::dbNet_create $block scan_lockup_out_$index]
    [$latch findITerm D]   connect $previous
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q]   connect $latch_out
    $scan_pin connect $latch_out
    $latch setLocation [expr {round($pin_x * $dbu)}] [expr {round(($pin_y - 1.0) * $dbu)}]
    $latch setPlacementStatus PLACED

    set heights [lmap member $members($index) { lindex $member 2 }]
    puts $channel [format "%-6d %-5d %6d %7d %9.1f %9.1f  %s" $index $port [llength $order] \
        [llength $stones($index)] [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights] \
        [$tail getName]]
}

# ----------------------------------------------------------------------------
# Scan enable tree and new wires
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

set enable_buffers 0
set enable_pins 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "tdec_port" || [[$iterm getMTerm] getName] eq "SE"} {
            incr enable_pins
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            incr enable_buffers
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts $channel ""
puts $channel "lockup_latches   [expr {2 * $ports}]"
puts $channel "scan_en_pins     $enable_pins"
puts $channel "scan_en_buffers  $enable_buffers"
puts $channel "scan_en_fanout   $widest"
close $channel

estimate_parasitics -placement
report_stage stitch

write_db $build_dir/stitch.odb
