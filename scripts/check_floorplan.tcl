# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Usage, from the project's root:
#   LEVEL=tdec_port DEF=build/tdec_port/place.def openroad -no_init -exit scripts/check_floorplan.tcl
# Set CHAINS=1 once the chains are stitched, and BOX_LEF to the partition's
# abstract for the top.

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/tdec_top/settings.tcl

set level $::env(LEVEL)
set def   $::env(DEF)

read_lef $tech_lef
foreach lef $cell_lefs  { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
if {[info exists ::env(BOX_LEF)]} { read_lef $::env(BOX_LEF) }
read_def $def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0

proc judge {name passed detail} {
    if {$passed} {
        puts [format "pass  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc um {value} { expr {$value / double($::dbu)} }

# Edge, layer and centre of every pin of a port
proc pin_places {pattern} {
    set places {}
    foreach term [$::block getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                set side inside
                if {$y >= $::die_height - 0.5} { set side north }
                if {$y <= 0.5}                 { set side south }
                if {$x >= $::die_width - 0.5}  { set side east }
                if {$x <= 0.5}                 { set side west }
                lappend places [list [$term getName] $side [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    return $places
}

# Ports of the pattern that lie off the side, off the layers or outside
# the stretch [low, high] along that side
proc check_pins {label pattern side layers {low -1} {high -1}} {
    set places [pin_places $pattern]
    set wrong {}
    foreach place $places {
        lassign $place name where layer x y
        set along [expr {$side eq "west" || $side eq "east" ? $y : $x}]
        if {$where ne $side || $layer ni $layers
                || ($low >= 0 && $along < $low) || ($high >= 0 && $along > $high)} {
            lappend wrong "$name ($where $layer)"
        }
    }
    set count [llength $places]
    judge pins/$label [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins of $pattern on the $side edge, [join $layers /]; off: [llength $wrong] [lrange $wrong 0 2]"
}

proc highest_layer {} {
    set highest 0
    foreach term [$::block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    foreach net [$::block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set highest [expr {max($highest, [$layer getRoutingLevel])}]
                }
            }
        }
    }
    return $highest
}

# Upper routing layer that the level's layout scripts give the router
proc flow_routing_layer {level} {
    set highest 0
    foreach script [glob -nocomplain flow/$level/*.tcl] {
        set channel [open $script]
        set text [read $channel]
        close $channel
        foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $text] {
            set highest [expr {max($highest, $top)}]
        }
    }
    return $highest
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# The next element of a chain on a net: a scan input, a lockup latch, a
# partition's scan input or the chain's output port, searched breadth first
# through the buffers and delay cells that repair adds (up to 40 deep on the
# long top hops), since a flop's QN may also feed
# functional buffers
proc chain_step {start from} {
    set frontier [list $start]
    set seen [dict create]
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set pin  [[$term getMTerm] getName]
                if {$inst ne $from && [is_scan_flop $inst] && $pin eq "SI"} {
                    return [list flop $inst QN]
                }
                set master [$inst getMaster]
                if {[string match DLL* [$master getName]] && $pin eq "D"} {
                    return [list latch $inst Q]
                }
                # A hardened partition carries the chain from its scan_in to
                # the scan_out of the same index
                if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    return [list partition $inst "scan_out\[$bit\]"]
                }
            }
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
                    return [list port $term {}]
                }
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set frontier $next
    }
    return {}
}

# An SI pin is stitched when a scan input port or a cell other than a tie
# cell drives it, looking back through the buffers that repair adds
proc is_stitched {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return 1 }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || $driver eq $inst} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} { return 0 }
        if {![regexp {^(BUF|HB)} $master]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc trace_chain {port} {
    set net [$port getNet]
    set from {}
    set flops 0
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        lassign [chain_step $net $from] kind object out
        switch $kind {
            flop           { incr flops }
            port           { return [list [$object getName] $flops] }
            latch - partition {}
            default        { return [list {} $flops] }
        }
        set net [[$object findITerm $out] getNet]
        set from $object
    }
    return [list {} $flops]
}

proc check_scan {chains_expected} {
    set plain 0
    set scan  0
    set stitched 0
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            incr scan
            if {[is_stitched $inst]} { incr stitched }
        } elseif {[string match DFFHQN* $name]} {
            incr plain
        }
    }
    judge scan/flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain DFFHQN left"

    if {!$::env(CHAINS)} {
        puts "note  scan/chains            not demanded (CHAINS=0); $stitched of $scan SI pins are stitched"
        return
    }
    set found 0
    set covered 0
    set broken {}
    foreach term [$::block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} continue
        lassign [trace_chain $term] end flops
        if {$end eq "scan_out\[$bit\]"} {
            incr found
            incr covered $flops
        } else {
            lappend broken "scan_in\[$bit\]"
        }
    }
    judge scan/chains [expr {$found == $chains_expected && ![llength $broken]}] \
        "$found of $chains_expected chains reach their scan_out; broken: $broken"
    judge scan/coverage [expr {$covered == $scan}] "$covered of $scan scan flops lie on a chain"
}

if {![info exists ::env(CHAINS)]} { set ::env(CHAINS) 0 }

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

if {$level eq "tdec_port"} {
    set report [file join [file dirname $def] reports floorplan.txt]
    if {[info exists ::env(FLOORPLAN_REPORT)]} { set report $::env(FLOORPLAN_REPORT) }
    set channel [open $report]
    set text [read $channel]
    close $channel
    # The flow sizes the core for the area expected after repair and the
    # tree, so the plan is held to 54% and the placed cells must stay below
    regexp {cell_area_um2\s+([\d.]+)} $text -> planned_area
    regexp {final_area_um2\s+([\d.]+)} $text -> planned_area
    regexp {core_area_um2\s+([\d.]+)} $text -> core_area
    set core [$block getCoreArea]
    set placed_core [expr {[um [$core dx]] * [um [$core dy]]}]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set planned [expr {$planned_area / $core_area}]
    set placed  [expr {$placed_area / $placed_core}]

    judge utilization/setting [expr {abs($utilization - 0.54) < 1e-6}] "flow setting $utilization"
    judge utilization/plan [expr {abs($planned - 0.54) <= 0.01}] \
        "[format %.1f [expr {100 * $planned}]]% of the core planned for the finished cells"
    # Before the tree and repair the placed share can only lie below
    if {[info exists ::env(FINAL)] && $::env(FINAL)} {
        judge utilization/placed [expr {abs($placed - 0.54) <= 0.005}] \
            "[format %.2f [expr {100 * $placed}]]% of the core placed, taps included, within 0.5 of 54%"
    } else {
        judge utilization/placed [expr {$placed <= 0.545}] \
            "[format %.2f [expr {100 * $placed}]]% of the core placed, taps included"
    }
    judge utilization/core [expr {abs($placed_core - $core_area) <= 1.0}] \
        "placed core [format %.1f $placed_core] um2, floorplan [format %.1f $core_area] um2"

    set middle [expr {$die_height / 2}]
    check_pins lane_a      lane0_*      west  {M4 M6} 0 $middle
    check_pins lane_b      lane1_*      west  {M4 M6} $middle $die_height
    check_pins lane_clocks lane_fclk*   west  {M4 M6}
    check_pins lane_resets lane_rst_n*  west  {M4 M6}
    check_pins map         map_*        east  {M4 M6}
    foreach group {ctx_* cnt_* pcfg_* pstat_*} {
        check_pins [string trimright $group _*] $group south {M3 M5} [expr {$die_width - 40.0}] $die_width
    }
    foreach group {core_clk rst_n scan_*} {
        check_pins [string trimright $group _*] $group south {M3 M4 M5 M6}
    }

    set limit 6
    set chains 2
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if {$level eq "tdec_top"} {
    set aspect [expr {$die_height / $die_width}]
    judge outline/aspect [expr {$aspect >= 1.98 && $aspect <= 2.02}] \
        "[format %.1f $die_width] x [format %.1f $die_height] um, height/width [format %.3f $aspect]"
    judge outline/area [expr {$die_width * $die_height <= 144000.0}] \
        "[format %.0f [expr {$die_width * $die_height}]] um2, the frozen outline 143,943 um2"

    # Partition column, south to north
    set ports {}
    set files_32x46 {}
    set files_128x64 {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            tdec_port          { lappend ports $inst }
            fakeregfile_32x46  { lappend files_32x46 $inst }
            fakeregfile_128x64 { lappend files_128x64 $inst }
        }
    }
    judge macros/count [expr {[llength $ports] == 8 && [llength $files_32x46] == 16 && [llength $files_128x64] == 4}] \
        "[llength $ports] partitions, [llength $files_32x46] 32x46, [llength $files_128x64] 128x64"
    set ports [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $ports]

    set widest 0.0
    set previous {}
    foreach inst $ports {
        if {$previous ne ""} {
            set gap [um [expr {[[$inst getBBox] yMin] - [[$previous getBBox] yMax]}]]
            set widest [expr {max($widest, $gap)}]
        }
        set previous $inst
    }
    judge channels [expr {[llength $ports] == 8 && $widest <= 12.0}] "widest channel [format %.2f $widest] um"

    set names [lmap inst $ports { $inst getName }]
    judge column/order [expr {$names eq [lmap p {0 1 2 3 4 5 6 7} { set _ u_port$p }]}] "south to north: $names"

    # The 128x64 files lie in one row below the column, upright as the kit
    # draws them, since a turned macro leaves its M4 pins off the tracks
    set strip_top 0
    if {[llength $ports]} { set strip_top [[[lindex $ports 0] getBBox] yMin] }
    set wrong {}
    set row {}
    foreach inst $files_128x64 {
        set box [$inst getBBox]
        lappend row [$box yMin]
        if {[$inst getOrient] ne "R0" || [$box yMax] > $strip_top} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    if {[llength [lsort -unique $row]] > 1} { lappend wrong "not in one row" }
    judge macros/south_strip [expr {[llength $files_128x64] && ![llength $wrong]}] \
        "128x64 files in one row below the column, upright; wrong: $wrong"

    # Pins
    check_pins lanes     lane*      west  {M4 M6}
    check_pins map       map*       east  {M4 M6}
    check_pins core_clk  core_clk   east  {M4 M5 M6 M7}
    foreach group {rst_n cfg_* scan_*} {
        check_pins [string trimright $group _*] $group south {M3 M4 M5 M6 M7}
    }
    # Lanes and mapper ports follow the column from the south
    foreach {label pattern count} {lane_order lane%d_* 16 map_order map%d_* 8} {
        set heights {}
        for {set index 0} {$index < $count} {incr index} {
            set places [pin_places [format $pattern $index]]
            set sum 0.0
            foreach place $places { set sum [expr {$sum + [lindex $place 4]}] }
            lappend heights [expr {[llength $places] ? $sum / [llength $places] : -1}]
        }
        judge pins/$label [expr {[lsort -real $heights] eq $heights && [lindex $heights 0] >= 0}] \
            "mean heights from index 0: [lmap height $heights { format %.0f $height }]"
    }

    set centre [lindex [lindex [pin_places core_clk] 0] 4]
    judge pins/core_clk_height [expr {$centre ne "" && abs($centre - $die_height / 2) <= 0.05 * $die_height}] \
        "core_clk at [format %.1f [expr {$centre eq "" ? 0 : $centre}]] um of [format %.1f $die_height]"

    # Free M7 share: union of full-height M7 blockages across the width
    set intervals {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {[$box getDY] < [$die dy] - 2 * $dbu} continue
        lappend intervals [list [$box xMin] [$box xMax]]
    }
    set covered 0
    set reach [$die xMin]
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        set low [expr {max($low, $reach)}]
        if {$high > $low} {
            incr covered [expr {$high - $low}]
            set reach $high
        }
    }
    set share [expr {$covered / double([$die dx])}]
    judge m7/reserve [expr {$share >= 1.0 / 3 - 0.005}] \
        "[format %.1f [expr {100 * $share}]]% of the width kept free on M7 in [llength $intervals] stripes"

    set limit 7
    set chains 16
}

if {![info exists limit]} {
    puts "LEVEL must be tdec_port or tdec_top"
    exit 2
}

# ----------------------------------------------------------------------------
# Routing layers and scan
# ----------------------------------------------------------------------------

set highest [highest_layer]
judge layers/layout [expr {$highest <= $limit}] "pins and supply wires up to M$highest (at most M$limit)"
set flow_layer [flow_routing_layer $level]
judge layers/flow [expr {$flow_layer > 0 && $flow_layer <= $limit}] "the router is given up to M$flow_layer (at most M$limit)"

check_scan $chains

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
