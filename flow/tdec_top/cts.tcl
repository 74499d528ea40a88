# ============================================================================
# cts.tcl : top core_clk tree, aligned with the partitions
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage $build_dir/stitch.odb {slow fast}

set block [ord::get_db_block]

set clock_net [[[$block findInst u_clock_mux.u_select] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Root mux
# ----------------------------------------------------------------------------

# The placer leaves the root mux beside the partitions' clock pins. It goes
# next to the core_clk pin at mid-height instead, so that the register tree
# spreads north and south from the middle of the spine.
set core [$block getCoreArea]
set mux  [$block findInst u_clock_mux.u_select]
set pin  [[$block findBTerm core_clk] getBBox]
$mux setLocation [expr {[$core xMax] - 2000}] [expr {[$pin yMin] - 300}]
detailed_placement

# ----------------------------------------------------------------------------
# Register files off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the register files a macro tree of their own
# and clock them well before the spine registers that they talk to. Their
# clock pins are taken off now and hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq $clock_net} {
            $iterm disconnect
            lappend memory_pins $iterm
        }
    }
}
puts "cts: [llength $memory_pins] register file clock pins held back"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, the lowest layer that the tree's upper
# levels take, in place of the platform's value for thin layers
set_wire_rc -clock -layer M5

# The register tree behind the root mux is built first. The trunk from
# the core_clk pin to the eight partition pins and the mux follows, and is
# balanced against what lies behind each of its sinks: the register tree
# behind the mux, and the partitions' internal insertion from their views.
# Built in one call, the trunk took the mux for a plain sink and clocked
# the top's registers about one register tree late.
#
# Neither tree spends skew on purpose. Timing-driven, the register tree spread
# its arrivals over about 110 ps, and flat skew across both levels reached
# 105 ps against the specification's 100 ps (R32a).
balanced_clock_tree \
    -clk_nets [list [$clock_net getName]] \
    -root_buf $top_clock_root \
    -buf_list $top_clock_buffers \
    -max_skew $top_clock_skew

balanced_clock_tree \
    -clk_nets [list core_clk] \
    -root_buf $top_clock_root \
    -buf_list $top_clock_buffers \
    -max_skew $top_clock_skew

# ----------------------------------------------------------------------------
# Register files and the reset synchronizer ahead of the tree's leaves
# ----------------------------------------------------------------------------

# Each register file gets a clock buffer of its own, a copy of the nearest
# leaf buffer. Hung on a leaf directly, four pins and their wires loaded one
# leaf to 122 fF and put its registers 70 ps late. Fed from that leaf's own
# input (R27), the files were still clocked 50 ps after the registers that
# launch their inputs at FF, and a file holds its inputs 50 ps past its
# clock: 1,906 hold cells padded the files' pins, with -59 ps at the worst
# before them. The buffer is fed from a net higher up the tree instead, the
# one whose arrival at SS lies nearest $memory_clock_advance ps before the
# leaf's input. Every write and read address pin of the files had at least
# 248 ps of setup at SS to pay for it, and the read data 124 ps more to gain.
#
# The reset synchronizer's last stage launches the synchronous resets and
# the stream's handshakes (cfg_out_valid, cfg_in_ready) through 300 ps of
# buffers across the die. The tree clocked it 44 ps after the mean of the
# top's registers at SS (R27), and flat timing met cfg_out_valid by 1.0 ps.
# Both stages are fed $reset_clock_advance ps earlier the same way, so that
# stage 1 to stage 2 keeps one clock.

# The leaf buffers of a tree, with their centres
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver NULL
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential]} {
                incr registers
            }
        }
        if {$registers && $driver ne "NULL"} {
            set box [[$driver getInst] getBBox]
            lappend leaves [list [$driver getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $leaves
}

# Late arrival at SS of a net's driver output, or of the clock pin for the
# root net
proc tree_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [lindex [rise_arrival $pin slow] 1]
        }
    }
    return [lindex [rise_arrival [get_ports core_clk] slow] 1]
}

# The net above a tree net, or NULL at the top of the register tree
proc tree_parent {net stop} {
    if {[$net getName] eq [$stop getName]} { return NULL }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return NULL }
        return [[$driver findITerm A] getNet]
    }
    return NULL
}

# The net up from a leaf's input whose arrival lies nearest the advance
# before the leaf's input, up to the top of the register tree
proc early_tap {leaf advance stop} {
    set net [[$leaf findITerm A] getNet]
    set target [expr {[tree_arrival $net] - $advance}]
    set best $net
    while {$net ne "NULL"} {
        if {abs([tree_arrival $net] - $target) < abs([tree_arrival $best] - $target)} { set best $net }
        if {[tree_arrival $net] <= $target} break
        set net [tree_parent $net $stop]
    }
    return $best
}

proc nearest_leaf {leaves x y} {
    set best [lindex $leaves 0 0]
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    return $best
}

# A copy of the leaf, fed from the tap, drives the pins from beside them
proc hang_on_tap {block leaf tap pins name x y} {
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {$x - 1000}] $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed from %s (%.1f ps at SS, leaf input %.1f ps)" $name [$tap getName] \
        [tree_arrival $tap] [tree_arrival [[$leaf findITerm A] getNet]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaves [tree_leaves $clock_net]
set memories {}
foreach iterm $memory_pins { dict lappend memories [[$iterm getInst] getName] $iterm }
set memory_index 0
dict for {name pins} $memories {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf $leaves $x $y]
    set tap [early_tap $leaf $memory_clock_advance $clock_net]
    hang_on_tap $block $leaf $tap $pins memory_[incr memory_index] $x $y
}

set reset_pins {}
foreach stage {sync_stage1 sync_stage2} {
    set inst [$block findInst "u_reset_sync.${stage}\$_DFF_PN0_"]
    if {$inst eq "NULL"} { error "cts: no reset synchronizer stage $stage" }
    lappend reset_pins [$inst findITerm CLK]
}
set reset_net [[lindex $reset_pins 1] getNet]
set reset_leaf NULL
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} { set reset_leaf [$iterm getInst] }
}
if {$reset_leaf eq "NULL"} { error "cts: the reset synchronizer hangs on no buffer" }
set reset_tap [early_tap $reset_leaf $reset_clock_advance $clock_net]
foreach iterm $reset_pins { $iterm disconnect }
set box [[lindex $reset_pins 1] getBBox]
hang_on_tap $block $reset_leaf $reset_tap $reset_pins reset_sync \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# exists only once the tree stands
set ::clock_tree_built 1
apply_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

defer_partition_hold

estimate_parasitics -placement
reread_port_budgets
report_clock_hierarchy cts_tree
report_stage cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -case_ports
repair_top_setup $top_setup_margin
detailed_placement

estimate_parasitics -placement
repair_top_hold $top_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_hierarchy cts
report_stage cts

write_db $build_dir/cts.odb
