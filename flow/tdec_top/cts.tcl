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
clock_tree_synthesis \
    -clk_nets [list [$clock_net getName]] \
    -root_buf $top_clock_root \
    -buf_list $top_clock_buffers \
    -max_skew $top_clock_skew

clock_tree_synthesis \
    -clk_nets [list core_clk] \
    -root_buf $top_clock_root \
    -buf_list $top_clock_buffers \
    -max_skew $top_clock_skew

# ----------------------------------------------------------------------------
# Register files onto the register tree
# ----------------------------------------------------------------------------

# Each register file gets a clock buffer of its own, a copy of the nearest
# leaf buffer fed from that leaf's input, so that it is clocked at the depth
# of the registers around it. Hung on a leaf directly, four pins and their
# wires loaded one leaf to 122 fF and put its registers 70 ps late.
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

set leaves [tree_leaves $clock_net]
set memories {}
foreach iterm $memory_pins { dict lappend memories [[$iterm getInst] getName] $iterm }
dict for {name pins} $memories {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_[incr memory_index]]
    set net [odb::dbNet_create $block clknet_memory_$memory_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {$x - 1000}] $y
    $buffer setPlacementStatus PLACED
}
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
report_clock_hierarchy cts_tree
report_stage cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -case_ports
repair_timing -setup -setup_margin $top_setup_margin
detailed_placement

estimate_parasitics -placement
repair_top_hold $top_hold_margin $top_partition_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_hierarchy cts
report_stage cts

write_db $build_dir/cts.odb
