# ============================================================================
# vt_share.tcl : share of SLVT cells in one level
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set level [setting LEVEL]
set box_lefs [expr {[info exists ::env(BOX_LEF)] ? $::env(BOX_LEF) : ""}]
open_layout [input_file DATABASE] $box_lefs

set slvt_limit 25.0

# Taps, fill and the like carry no logic and are not counted. Macros and
# partitions are not cells of this level.
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        give_up "cell [$inst getName] of [$master getName] has no threshold in its name"
    }
    dict incr counts $vt
    incr cells
}
if {!$cells} { give_up "$level has no cells" }

dict for {vt count} $counts {
    puts [format "%-8s %-3s %7d cells  %5.1f%%" $level $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
judge "SLVT share $level" [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]

finish
