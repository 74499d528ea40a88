# ============================================================================
# handoff_layout.tcl : netlist, parasitics and abstract of a final layout
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set level  [setting LEVEL]
set folder [setting FOLDER]

read_db [input_file DATABASE]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no logic and no timing view, so the
# netlist leaves them out
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $folder/$level.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Without -for_timing an open or a short stops the extraction, which is
# wanted for a layout that leaves the project
extract_parasitics -exact -ext_model_file $platform/rcx_patterns.rules

# The kit's rules hold one RC model, so every corner gets the same file
write_spef $folder/${level}_SS.spef
foreach corner {TT FF} {
    file copy -force $folder/${level}_SS.spef $folder/${level}_$corner.spef
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The partition's abstract comes from its own views step. The top's shapes
# are kept, not whole layers, so that the free M7 stripes stay open.
if {$level eq "tdec_top"} {
    # The floorplan reserves the stripes by routing obstructions, which the
    # abstract would pass on as blocked metal. They are dropped here, in this
    # session only, so that the chip sees the stripes free.
    set block [ord::get_db_block]
    set reserve [[ord::get_db_tech] findLayer M7]
    set dropped 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] ne $reserve} continue
        odb::dbObstruction_destroy $obstruction
        incr dropped
    }
    if {!$dropped} { give_up "the top has no M7 reserve obstruction" }
    puts "note  $dropped M7 reserve stripes left open in the abstract"
    write_abstract_lef $folder/$level.lef
}

puts "PASS  $level netlist and parasitics written to $folder"
exit 0
