# ============================================================================
# floorplan.tcl : port partition outline, pins, taps and grid
# ============================================================================

source [file dirname [info script]]/../common.tcl

read_views
read_verilog $::env(NETLIST)
link_design tdec_port
apply_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
set final_area [expr {($cell_area + $scan_area) * (1 + $repair_growth) * (1 + $tree_growth)}]

# The core holds the expected final area at the planned utilization. Its
# height comes from the frozen outline, twice as tall as wide, cut into the
# column of eight partitions with seven channels and the south strip, and
# rounded down to whole rows. Its width is the one fitted to the frozen
# RTL's netlist, and the width that this netlist would fit is reported
# beside it. The spine takes the rest of the outline's width, at least the
# planned spine.
set core_area      [expr {$final_area / $utilization}]
set outline_width  [expr {sqrt($block_area / $block_aspect)}]
set outline_height [expr {$block_aspect * $outline_width}]
lassign [top_column 0.0] strip
set height [expr {($outline_height - $strip - 7 * $top_channel) / 8 - 2 * $core_margin}]
set rows   [expr {int(floor($height / $row_height))}]
set fitted [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set sites  $port_core_sites
lassign [top_column [expr {$rows * $row_height + 2 * $core_margin}]] strip pitch outline_height
set spine  [expr {$block_area / $outline_height - $sites * $site_width - 2 * $core_margin}]
if {$spine < $top_spine} {
    error "the partition of [format %.1f $core_area] um2 leaves a spine of [format %.2f $spine] um"
}

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set middle      [expr {$die_height / 2}]

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lane A on the south half of the west edge, lane B on the north half, each
# in bit order from the south, with its clock and reset at the middle.
foreach lane {0 1} {
    set bits [concat \
        [port_bits lane${lane}_data*] \
        [port_bits lane${lane}_valid] \
        [port_bits lane${lane}_cws] \
        [port_bits lane${lane}_uncorr] \
        [port_bits lane${lane}_chan*]]
    set half [expr {[llength $bits] / 2}]
    set ports [concat \
        [lrange $bits 0 [expr {$half - 1}]] \
        [list "lane_fclk\[$lane\]" "lane_rst_n\[$lane\]"] \
        [lrange $bits $half end]]
    if {$lane == 0} {
        place_pin_row $ports left $core_bottom $middle {M4 M6}
    } else {
        place_pin_row $ports left $middle $core_top {M4 M6}
    }
}

# Mapper output on the east edge, blocks of lane A at the south. map_ready
# goes to the middle, since it fans out to every skid buffer register.
set data [concat \
    [port_bits map_data*] \
    [port_bits map_keep*] \
    [port_bits map_tag*] \
    [port_bits map_valid]]
set half [expr {[llength $data] / 2}]
set ports [concat \
    [lrange $data 0 [expr {$half - 1}]] \
    [port_bits map_ready] \
    [lrange $data $half end]]
place_pin_row $ports right $core_bottom $core_top {M4 M6}

# Context, counter sweep, settings and status on the south edge, within
# 40 um of the east end, where the spine lies
set ports [concat \
    [port_bits pstat_*] \
    [port_bits pcfg_*] \
    [port_bits cnt_*] \
    [port_bits ctx_wr_*] \
    [port_bits ctx_rd_*]]
place_pin_row $ports bottom [expr {$die_width - 40.0}] [expr {$die_width - 1.0}] {M3 M5}

# Clock, reset and scan at the middle of the south edge
set ports [concat \
    [port_bits scan_in*] \
    [port_bits scan_mode] \
    [port_bits scan_clk] \
    [port_bits core_clk] \
    [port_bits rst_n] \
    [port_bits scan_en] \
    [port_bits scan_out*]]
set centre [expr {$die_width / 2}]
place_pin_row $ports bottom [expr {$centre - 3.0}] [expr {$centre + 3.0}] {M5}

# ----------------------------------------------------------------------------
# Lane capture column
# ----------------------------------------------------------------------------

# The capture flops are the first registers behind each lane's pins. They
# are held in a column at the west edge, each lane beside its own pins, so
# that the lane trees stay short and even.
set flop_area [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] * $row_height / $dbu}]
foreach lane {0 1} {
    set pins [get_fanout -endpoints_only -from [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_cws lane${lane}_uncorr lane${lane}_chan*]]]
    set flops {}
    foreach pin $pins {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { dict set flops [$inst getName] $inst }
    }
    if {$lane == 0} {
        set low  $core_bottom
        set high $middle
    } else {
        set low  $middle
        set high $core_top
    }
    set width [expr {[dict size $flops] * $flop_area / $capture_density / ($high - $low)}]
    set width [expr {ceil($width / $site_width) * $site_width}]

    set region [odb::dbRegion_create $block capture_lane$lane]
    odb::dbBox_create $region \
        [expr {round($core_left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($core_left + $width) * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region capture_lane$lane]
    dict for {name inst} $flops { $group addInst $inst }
    puts "capture lane $lane: [dict size $flops] flops in a column [format %.2f $width] um wide"

    # FIFO storage in a fence of its own east of the column
    set pattern [format {^u_front\.gen_lane\[%d\]\.u_fifo\.storage} $lane]
    set storage {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend storage $inst
        }
    }

    # The read multiplexers go into the fence with the words that they
    # select, so that one wire a bit leaves it and not six
    set outputs [get_pins -of_objects [get_cells [lmap inst $storage { $inst getName }]] -filter "direction == output"]
    set selects {}
    set select_area 0.0
    foreach cell [get_fanout -from $outputs -only_cells -levels 2] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        lappend selects $inst
        set master [$inst getMaster]
        set select_area [expr {$select_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set fifo_left  [expr {$core_left + $width}]
    set fifo_area  [expr {[llength $storage] * $flop_area + $select_area}]
    set fifo_width [expr {$fifo_area / $fifo_density / ($high - $low)}]
    set fifo_width [expr {ceil($fifo_width / $site_width) * $site_width}]
    set region [odb::dbRegion_create $block fifo_lane$lane]
    odb::dbBox_create $region \
        [expr {round($fifo_left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($fifo_left + $fifo_width) * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region fifo_lane$lane]
    foreach inst [concat $storage $selects] { $group addInst $inst }
    puts "fifo lane $lane: [llength $storage] flops and [llength $selects] read cells in a fence [format %.2f $fifo_width] um wide"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set channel [open $report_dir/floorplan.txt w]
puts $channel "cell_area_um2  [format %.1f $cell_area]"
puts $channel "scan_area_um2  [format %.1f $scan_area]"
puts $channel "final_area_um2 [format %.1f $final_area]"
puts $channel "core_area_um2  [format %.1f [expr {$rows * $row_height * $sites * $site_width}]]"
puts $channel "rows           $rows"
puts $channel "sites          $sites"
puts $channel "fitted_sites   $fitted"
puts $channel "die_um         [format %.3f $die_width] x [format %.3f $die_height]"
close $channel

write_db $build_dir/floorplan.odb
