# ============================================================================
# eco.tcl : marker wrap patch on the partition's spare cells
# ============================================================================

source [file dirname [info script]]/../common.tcl

set start_dir $::env(START_DIR)
open_modes $start_dir/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Access nets
# ----------------------------------------------------------------------------

# The lock's access nets, one for each port of the cone, as the check of
# the start layout found them
set cone_ports [dict create]
set source [open $::env(ACCESS)]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line port name
    dict set cone_ports $port $name
}
close $source
set wrap_net [$block findNet [dict get $cone_ports wrap_a]]

# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

# Cells of the cone netlist, each as {name kind pins} with pins a dict of
# pin and net, every cell after the cells that drive it
proc read_cone {file} {
    set source [open $file]
    set text [read $source]
    close $source
    if {[regexp {\massign\M} $text]} { error "eco: the cone netlist has an assign" }
    set cells {}
    foreach {match kind name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        if {$kind eq "module"} continue
        set pins [dict create]
        foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]+)\s*\)} $body] {
            dict set pins $pin $net
        }
        if {![dict exists $pins Y]} { error "eco: cone cell $name has no output Y" }
        lappend cells [list $name $kind $pins]
    }

    set driven [lmap cell $cells { dict get [lindex $cell 2] Y }]
    set ordered {}
    set known {}
    while {[llength $cells]} {
        set waiting {}
        foreach cell $cells {
            set ready 1
            dict for {pin net} [lindex $cell 2] {
                if {$pin ne "Y" && $net in $driven && $net ni $known} { set ready 0 }
            }
            if {$ready} {
                lappend ordered $cell
                lappend known [dict get [lindex $cell 2] Y]
            } else {
                lappend waiting $cell
            }
        }
        if {[llength $waiting] == [llength $cells]} { error "eco: the cone netlist has a loop" }
        set cells $waiting
    }
    return $ordered
}

set cone [read_cone $::env(CONE)]
puts "eco: [llength $cone] cone cells"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A free spare has every signal input on a tie cell and no output net
proc free_spares {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        set inputs 0
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} { set free 0 }
                continue
            }
            incr inputs
            if {$net eq "NULL"} { set free 0; continue }
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
            }
            if {!$tied} { set free 0 }
        }
        if {$free && $inputs} { dict lappend spares [$master getName] $inst }
    }
    return $spares
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of a net's driver, or of the spare that drives a cone net
proc source_point {net_name} {
    global placed cone_ports block
    if {[dict exists $placed $net_name]} { return [center [dict get $placed $net_name]] }
    set net [$block findNet [dict get $cone_ports $net_name]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco: $net_name has no driver"
}

set spares [free_spares]
set offered [lmap {kind list} $spares { string cat $kind " " [llength $list] }]
puts "eco: free spares [join $offered {, }]"

# A kind that the group does not offer, or too few free spares of a kind,
# stop the stage before any change
set source [open $::env(KINDS)]
set offered_kinds [lmap line [split [string trim [read $source]] "\n"] { lindex $line 0 }]
close $source
set needed [dict create]
foreach cell $cone { dict incr needed [lindex $cell 1] }
set missing {}
dict for {kind count} $needed {
    if {$kind ni $offered_kinds} {
        lappend missing "$kind is not a kind of the group"
        continue
    }
    set have [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    if {$have < $count} { lappend missing "$kind needs $count, has $have" }
}
if {[llength $missing]} { error "eco: spares missing: [join $missing {; }]" }

# Each cell, drivers first, takes the free spare of its kind nearest to the
# mean of its input sources
set placed [dict create]
set assignment {}
foreach cell $cone {
    lassign $cell name kind pins
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {pin net} $pins {
        if {$pin eq "Y"} continue
        lassign [source_point $net] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set best NULL
    set best_distance Inf
    foreach inst [dict get $spares $kind] {
        lassign [center $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
    dict set placed [dict get $pins Y] $best
    lappend assignment [list $name $kind $best $pins]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Access nets, ties and spares are dont_touch, which bars a change of their
# pins, so it is lifted for the change and set again after.
set changed [dict create]
set new_nets [dict create]

proc eco_net {net_name} {
    global cone_ports block new_nets changed
    if {[dict exists $cone_ports $net_name] && $net_name ne "wrap_a"} {
        set net [$block findNet [dict get $cone_ports $net_name]]
    } elseif {[dict exists $new_nets $net_name]} {
        set net [dict get $new_nets $net_name]
    } else {
        set base [expr {$net_name eq "wrap_a" ? "eco_wrap_a" : "eco_wrap[string map {_ {}} $net_name]"}]
        set net [odb::dbNet_create $block $base]
        $net setSigType SIGNAL
        dict set new_nets $net_name $net
    }
    dict set changed [$net getName] $net
    return $net
}

proc connect_pin {iterm net} {
    global changed
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

set channel [open $report_dir/eco_spares.txt w]
puts $channel [format "%-8s %-22s %-20s %10s %10s" cell kind spare x_um y_um]
set dbu [$block getDbUnitsPerMicron]
foreach entry $assignment {
    lassign $entry name kind inst pins
    dict for {pin net_name} $pins {
        connect_pin [$inst findITerm $pin] [eco_net $net_name]
    }
    lassign [$inst getLocation] x y
    puts $channel [format "%-8s %-22s %-20s %10.3f %10.3f" $name $kind [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

# wrap_a's loads move to the cone's output. The old compare stays in place
# and drives nothing.
set wrap_new [dict get $new_nets wrap_a]
dict set changed [$wrap_net getName] $wrap_net
foreach iterm [$wrap_net getITerms] {
    if {![$iterm isOutputSignal]} { connect_pin $iterm $wrap_new }
}

# Every changed net loses its wires and is routed again below
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $report_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $channel $name }
close $channel
puts "eco: [dict size $changed] nets changed, [dict size $new_nets] of them new"

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# The router moves the wires beside a new route, and neither dont_touch nor
# fixed wires stop it. Every other routed net therefore becomes special,
# with its own shapes as special wires, so that it is an obstruction. This
# session's database is only a scratch copy from here on, and the ECO's DEF
# takes the new routes alone.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    hold_net $net
    incr held
}
puts "eco: $held nets held"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $routing_adjustment
global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose

# Antennas are cured by metal alone, since the ECO adds no cell
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -bridge_antennas \
    -verbose 1
set markers [route_markers]
puts "eco: $markers markers left"

if {[llength [$block getInsts]] != $cells_before} { error "eco: the router added cells" }
write_def $build_dir/eco_routed.def

# ----------------------------------------------------------------------------
# ECO DEF
# ----------------------------------------------------------------------------

# The start DEF with the entries of the changed nets taken from the routed
# scratch copy, and the new nets added at the end of the nets
proc def_nets {file} {
    set source [open $file]
    set lines [split [read -nonewline $source] "\n"]
    close $source
    set entries [dict create]
    set inside 0
    foreach line $lines {
        if {[string match "NETS *" $line]} {
            set inside 1
        } elseif {$line eq "END NETS"} {
            break
        } elseif {$inside} {
            if {[regexp {^\s*- (\S+)} $line -> name]} {
                set entry [list $line]
            } else {
                lappend entry $line
            }
            if {[regexp {;\s*$} $line]} { dict set entries $name [join $entry "\n"] }
        }
    }
    return $entries
}

set routed [def_nets $build_dir/eco_routed.def]
set source [open $start_dir/final.def]
set lines [split [read -nonewline $source] "\n"]
close $source

# The picture's DEF holds the changed nets alone
set output [open $build_dir/eco.def w]
set picture [open $build_dir/eco_patch.def w]
set inside 0
set skipping 0
set replaced {}
foreach line $lines {
    if {[regexp {^NETS (\d+) ;} $line -> count]} {
        puts $output "NETS [expr {$count + [dict size $new_nets]}] ;"
        puts $picture "NETS [dict size $changed] ;"
        set inside 1
        continue
    }
    if {$inside && $line eq "END NETS"} {
        foreach net [dict values $new_nets] {
            puts $output  [dict get $routed [$net getName]]
            puts $picture [dict get $routed [$net getName]]
        }
        set inside 0
    } elseif {$inside && [regexp {^\s*- (\S+)} $line -> name]} {
        set skipping [dict exists $changed $name]
        if {$skipping} {
            puts $output  [dict get $routed $name]
            puts $picture [dict get $routed $name]
            lappend replaced $name
        }
    }
    if {!$skipping} {
        puts $output $line
        if {!$inside} { puts $picture $line }
    }
    if {$skipping && [regexp {;\s*$} $line]} { set skipping 0 }
}
close $output
close $picture

# Area of the picture: the cells on the new nets, with a margin
set left Inf
set bottom Inf
set right -Inf
set top -Inf
foreach net [dict values $new_nets] {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set left   [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right  [expr {max($right, [$box xMax])}]
        set top    [expr {max($top, [$box yMax])}]
    }
}
set margin [expr {2 * $dbu}]
set channel [open $report_dir/eco_area.txt w]
puts $channel [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] {
    format %.2f [expr {double($value) / $dbu}]
}]
close $channel

set spliced [expr {[llength $replaced] + [dict size $new_nets]}]
if {$spliced != [dict size $changed]} { error "eco: $spliced of [dict size $changed] changed nets written" }

set channel [open $report_dir/eco_routing.txt w]
puts $channel "cone_cells   [llength $cone]"
puts $channel "changed      [dict size $changed]"
puts $channel "new          [dict size $new_nets]"
puts $channel "held         $held"
puts $channel "markers      $markers"
close $channel
