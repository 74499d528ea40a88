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
    return [lindex [early_taps $leaf $advance $stop] 0]
}

# Every net up from a leaf's input to the top of the register tree, nearest
# the advance first
proc early_taps {leaf advance stop} {
    set net [[$leaf findITerm A] getNet]
    set target [expr {[tree_arrival $net] - $advance}]
    set candidates {}
    while {$net ne "NULL"} {
        lappend candidates [list [expr {abs([tree_arrival $net] - $target)}] $net]
        set net [tree_parent $net $stop]
    }
    return [lmap candidate [lsort -real -index 0 $candidates] { lindex $candidate 1 }]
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
# Hung each on its nearest net, eight files of R34's second layout took the
# same net, whose load put the spine registers below it about 35 ps after
# the mean of the top's registers, and flat skew across both levels read
# 103.5 ps at SS against the specification's 100 ps. A net therefore feeds at
# most $memory_taps_per_net files, and the next nearest net takes the rest.
set memory_index 0
set tap_loads {}
dict for {name pins} $memories {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf $leaves $x $y]
    set tap NULL
    foreach candidate [early_taps $leaf $memory_clock_advance $clock_net] {
        if {![dict exists $tap_loads [$candidate getName]] ||
            [dict get $tap_loads [$candidate getName]] < $memory_taps_per_net} {
            set tap $candidate
            break
        }
    }
    if {$tap eq "NULL"} { error "cts: no tap net with room for $name" }
    dict incr tap_loads [$tap getName]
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
# scan_clk tree
# ----------------------------------------------------------------------------

# The cells of a tree from its root net down to its sinks
proc tree_cells {root} {
    set cells {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend cells $inst
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    return $cells
}

# Placement repairs scan_clk as a data net of func mode, which leaves a chain
# of buffers up the column. The chain is taken out before the tree is built.
set chain [tree_cells [$block findNet scan_clk]]
foreach inst $chain {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "cts: [$inst getName] on scan_clk is no buffer"
    }
}
if {[llength $chain]} {
    remove_buffers [get_cells [lmap inst $chain { $inst getName }]]
}
puts "cts: [llength $chain] repair buffers taken off scan_clk"

# Shift's clock must pass the root mux while the tree is built and measured
foreach port {scan_mode scan_clk} {
    catch { unset_case_analysis [get_ports $port] }
}
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# Two branches leave the block pin: one to the eight partition pins and one
# to the root mux's scan input. Balanced as one tree, the partitions'
# registers came 72 ps ahead of the top's at SS and 85 ps at FF, and no
# tree of cells evens out both corners, because behind the mux the top's
# register tree carries the spine's wires. Each branch is built on its own,
# and the later one is then delayed at its root until the offset at FF
# falls in the window that the crossing ends allow.
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm scan_clk] getBBox]
set root_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$pin_box yMax]) / $dbu + 3.0}]

# A buffer at (x, y) that takes over the given loads of a net on a net of
# its own
proc split_loads {block loads master name net_name x y} {
    set source [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# The port net is a clock net, so that no later stage buffers it as a signal
[$block findNet scan_clk] setSigType CLOCK

set partition_loads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdec_port"} { lappend partition_loads [$inst findITerm scan_clk] }
}
split_loads $block $partition_loads $top_clock_root scan_clk_partition_root scan_clk_partitions $root_x $root_y
split_loads $block [list [[$block findInst u_clock_mux.u_select] findITerm A2]] $top_clock_root \
    scan_clk_mux_root scan_clk_mux [expr {$root_x + 2.0}] $root_y
detailed_placement
estimate_parasitics -placement

balanced_clock_tree \
    -clk_nets [list scan_clk_partitions] \
    -buf_list $top_clock_buffers \
    -max_skew $scan_clock_skew
balanced_clock_tree \
    -clk_nets [list scan_clk_mux] \
    -buf_list $top_clock_buffers
detailed_placement
estimate_parasitics -placement

# Early and late arrival of the rising scan_clk edge at a pin, in ps
proc scan_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(scan_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "cts: no scan_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Mean scan_clk arrival of the partitions' registers behind their pins, from
# the tables that the partition's view sessions write
proc partition_scan_mean {corner} {
    set key BOX_LIBERTY_[string toupper $corner]
    set table [file rootname [lindex $::env($key) 0]]_clocks.txt
    set source [open $table]
    foreach line [split [read $source] "\n"] {
        if {[lindex $line 0] eq "scan_clk"} { set mean [lindex $line 4] }
    }
    close $source
    if {![info exists mean]} { error "cts: no scan_clk line in $table" }
    return $mean
}

set partition_pins [get_pins u_port*/scan_clk]
set mux_pin [get_pins u_clock_mux.u_select/A2]
set top_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_port* $name] || [string match *fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend top_registers $pin
}

# The top's registers stand a fixed time behind the mux, which a delay at a
# branch root does not change
set behind_mux {}
foreach corner {slow fast} {
    set sum 0.0
    foreach pin $top_registers { set sum [expr {$sum + [scan_arrival $pin $corner]}] }
    dict set behind_mux $corner [expr {$sum / [llength $top_registers] - [scan_arrival $mux_pin $corner]}]
}

# Offset of the top's register mean from the partitions', in ps
proc scan_offset {corner} {
    set partitions 0.0
    foreach pin $::partition_pins { set partitions [expr {$partitions + [scan_arrival $pin $corner]}] }
    set partitions [expr {$partitions / [llength $::partition_pins] + [partition_scan_mean $corner]}]
    set top [expr {[scan_arrival $::mux_pin $corner] + [dict get $::behind_mux $corner]}]
    expr {$top - $partitions}
}

proc report_scan_offsets {label} {
    puts [format "cts: scan_clk %-24s offset %+7.1f ps at SS, %+7.1f ps at FF" $label [scan_offset slow] [scan_offset fast]]
}
report_scan_offsets "branches built"

# Delay buffers at the root of the branch that must come later, one at a
# time, until the offset at FF lies within the window
lassign $scan_offset_window low high
set offset [scan_offset fast]
set branch [expr {$offset < $low ? "scan_clk_mux" : "scan_clk_partitions"}]
set delay_count 0
while {$offset < $low || $offset > $high} {
    if {($branch eq "scan_clk_mux") != ($offset < $low)} {
        error "cts: scan_clk offset passed the window, [format %+.1f $offset] ps at FF after $delay_count delay buffers"
    }
    if {$delay_count == $scan_delay_limit} {
        error "cts: scan_clk offset still outside the window after $delay_count delay buffers"
    }
    set loads [lmap iterm [[$block findNet $branch] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    incr delay_count
    split_loads $block $loads $scan_delay_cell ${branch}_delay_$delay_count ${branch}_$delay_count \
        $root_x [expr {$root_y + 1.0}]
    detailed_placement
    estimate_parasitics -placement
    set offset [scan_offset fast]
    puts [format "cts: scan_clk delay buffer %d on %s, offset %+.1f ps at FF" $delay_count $branch $offset]
}
report_scan_offsets "$delay_count delay buffers"

set scan_cells [tree_cells [$block findNet scan_clk]]
foreach inst $scan_cells { $inst setDoNotTouch 1 }
puts "cts: scan_clk tree of [llength $scan_cells] cells, held from repair"

delete_clock [get_clocks scan_clk]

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
