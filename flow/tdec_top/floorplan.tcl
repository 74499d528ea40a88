# ============================================================================
# floorplan.tcl : top outline, partitions, macros, pins and grid
# ============================================================================

source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design tdec_top
apply_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }

# Instances of one master, ordered by their names
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set partitions [instances_of tdec_port]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set count [llength $partitions]

# The register files' pins are 0.024 um squares on their west edge, reached
# along M4. Where an M5 track runs over a pin the router drops a via into it
# and breaks the end-of-line rules beside it, so each macro starts half an
# M5 pitch off the M5 tracks.
proc off_m5_tracks {x} {
    set pitch  48
    set offset 24
    set nm [expr {round($x * 1000)}]
    set nm [expr {$nm + (($offset - $nm) % $pitch + $pitch) % $pitch}]
    expr {$nm / 1000.0}
}

# Column of partitions with the south strip below and the spine to the east
set counter_master [$db findMaster fakeregfile_128x64]
lassign [top_column $partition_height] partition_bottom partition_pitch die_height
set die_width [expr {floor($block_area / $die_height / $site_width) * $site_width}]
set spine     [expr {$die_width - $partition_width}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $top_margin [expr {$die_width - $top_margin}] $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# One column against the west edge, port 0 at the south. Instance names
# end in the port number, so dictionary order is port order.
set index 0
foreach inst $partitions {
    set y [expr {$partition_bottom + $index * $partition_pitch}]
    place_inst -name [$inst getName] -location [list 0 $y] -orientation R0 -status FIRM
    incr index
}

# The east pins of a partition and its context pins at the east end of its
# south edge crowd the west side of the spine and the mouths of the
# channels. The placer keeps cells out of pin_keepout beside a partition's
# east edge and out of the east channel_mouth of the channel below it, so
# the router can reach every pin. The blockages are soft, because the taps
# in those rows must stay.
set channel_height [expr {$partition_pitch - $partition_height}]
foreach inst $partitions {
    set box [$inst getBBox]
    set east [microns [$box xMax]]
    set south [microns [$box yMin]]
    set north [microns [$box yMax]]
    set edge [odb::dbBlockage_create $block \
        [expr {round($east * $dbu)}] [expr {round($south * $dbu)}] \
        [expr {round(($east + $pin_keepout) * $dbu)}] [expr {round($north * $dbu)}]]
    set mouth [odb::dbBlockage_create $block \
        [expr {round(($east - $channel_mouth) * $dbu)}] [expr {round(($south - $channel_height) * $dbu)}] \
        [expr {round(($east + $pin_keepout) * $dbu)}] [expr {round($south * $dbu)}]]
    $edge setSoft
    $mouth setSoft
}

# ----------------------------------------------------------------------------
# Context macros
# ----------------------------------------------------------------------------

# Each port's two 32x46 macros stand side by side in the spine at the south
# end of that port, next to its context pins, with the pins facing west.
# The generate index in their names gives the port.
set context_width [microns [[$db findMaster fakeregfile_32x46] getWidth]]
foreach inst [instances_of fakeregfile_32x46] {
    if {![regexp {g_spine\\?\[([0-9]+)\\?\]\.u_spine\.u_ram_(lo|hi)} [$inst getName] -> port half]} {
        error "context macro [$inst getName] names no port"
    }
    set x [expr {$partition_width + $spine_logic}]
    if {$half eq "hi"} { set x [expr {$x + $context_width + $spine_gap}] }
    set x [off_m5_tracks $x]
    set y [expr {$partition_bottom + $port * $partition_pitch + $macro_halo}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Counter macros
# ----------------------------------------------------------------------------

# One row along the south edge of the strip, upright, with the pins on the
# west side of each macro. Turned on their side the macros would fit the
# planned strip, but the router then reaches none of their pins (0.024 um
# squares on M4, which a quarter turn leaves across the M4 tracks) in any
# turned orientation, so they stand as the kit draws them.
set counter_width [microns [$counter_master getWidth]]
set x $macro_halo
foreach inst [instances_of fakeregfile_128x64] {
    set x [off_m5_tracks $x]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top_margin + $macro_halo}]] -orientation R0
    $inst setPlacementStatus FIRM
    set x [expr {$x + $counter_width + $counter_gap}]
}
set strip_pins_from [expr {$x - $counter_gap + $macro_halo}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A port wired straight to a partition pin on the partition's west edge
# takes a copy of that pin's shape, which lies on the die edge, so the lane
# meets its partition with no top wire. One on the east edge takes the
# layer and height of its partition pin, so its wire crosses the spine
# straight.
set partition_set [lmap inst $partitions { $inst getName }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] ni $partition_set} continue
        set box   [$iterm getBBox]
        set edges [$inst getBBox]
        set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        if {[$box xMin] == [$edges xMin]} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        } elseif {[$box xMax] == [$edges xMax]} {
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            place_pin -pin_name [$bterm getName] -layer [$layer getName] \
                -location [list $die_width $y] -force_to_die_boundary
        }
    }
}

# core_clk at mid-height of the east edge, in the channel between the two
# halves of the column
set lower [[lindex $partitions [expr {$count / 2 - 1}]] getBBox]
set upper [[lindex $partitions [expr {$count / 2}]] getBBox]
set middle [microns [expr {([$lower yMax] + [$upper yMin]) / 2}]]
place_pin -pin_name core_clk -layer M6 -location [list $die_width $middle] -force_to_die_boundary

# Configuration, reset and scan on the south edge, east of the counter row
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend ports [$bterm getName] }
}
set ports [lsort -dictionary $ports]
place_pin_row $ports bottom $strip_pins_from [expr {$die_width - 1.0}] {M3 M5}

# ----------------------------------------------------------------------------
# M7 reserve
# ----------------------------------------------------------------------------

# A third of the M7 tracks stays free over the whole outline, counted from
# the west edge so that the share holds at any width.
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $reserve_pitch}]} {
    set right [expr {min($x + $reserve_width, $die_width)}]
    create_obstruction -layer $reserve_layer -region [list $x 0 $right $die_height]
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps sit between the reserved stripes
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $top_m6_width -spacing $m6_spacing -pitch $top_m6_pitch -offset $top_m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $reserve_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions bring their grid up to M6. The top's straps stop a little short
# of each partition, so that they keep clear of its M5 and M6 pins: ended at
# the edge, straps at 2.7 um met the pins' wires in 17 markers (R21).
define_pdn_grid -name partitions -macro -cells tdec_port -voltage_domains CORE -halo $partition_grid_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# The register files' supply pins are M4 rails across the whole macro. The
# core grid's M5 straps stop at the macro's halo, so each macro gets M5
# straps of its own over its full height, clear of the signal pins at its
# west edge, and every rail meets each of them.
foreach {grid master} {context fakeregfile_32x46 counters fakeregfile_128x64} {
    define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -halo $macro_halo
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $macro_m5_pitch -offset $macro_m5_offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}
pdngen

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set channel [open $report_dir/floorplan.txt w]
puts $channel "die_um            [format %.3f $die_width] x [format %.3f $die_height]"
puts $channel "aspect            [format %.3f [expr {$die_height / $die_width}]]"
puts $channel "partition_um      [format %.3f $partition_width] x [format %.3f $partition_height]"
puts $channel "channel_um        [format %.3f [expr {$partition_pitch - $partition_height}]]"
puts $channel "spine_um          [format %.3f $spine]"
puts $channel "strip_um          [format %.3f $partition_bottom]"
close $channel

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
