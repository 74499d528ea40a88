# ============================================================================
# image.tcl : picture of a placed level from its DEF
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
if {[info exists ::env(BOX_LEF)]} {
    foreach lef $::env(BOX_LEF) { read_lef $lef }
}
read_def $::env(DEF)

# Cells, blocks and pins only: the grid would cover the placement.
# IMAGE_AREA, in um, draws a part of the level.
set area {}
if {[info exists ::env(IMAGE_AREA)]} { set area [list -area $::env(IMAGE_AREA)] }
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $::env(IMAGE)]
