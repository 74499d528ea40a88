# ============================================================================
# cell_kinds.tcl : placed cells of a layout by kind
# ============================================================================

# Reads DATABASE and prints the count and area of each kind of placed cell.
# Fill, macros and partitions are left out, and taps are not counted in the
# total.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc kind {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(FILLER|DECAP)} $cell] || [$master isBlock]} { return {} }
    if {[string match TAPCELL* $cell]} { return taps }
    if {[string match spare_* $name]} { return spares }
    if {[string match HB* $cell] && [string match hold* $name]} { return hold }
    if {[$master isSequential] || [string match ICG* $cell]} { return registers }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "clock tree" }
    }
    if {[regexp {^(clkbuf|clkload|clone)} $name]} { return "clock tree" }
    # A buffer or delay cell on a port's net is that port's buffer, whatever
    # repair later made of it
    if {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { return "port buffers" }
        }
        if {[string match HB* $cell] || [regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire|buffer|gain|fanout|repeater)} $name]} {
            return repeaters
        }
    }
    return logic
}

set counts [dict create]
set areas  [dict create]
foreach inst [$block getInsts] {
    set kind [kind $inst]
    if {$kind eq ""} continue
    set master [$inst getMaster]
    dict incr counts $kind
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
}

set total 0
set total_area 0.0
puts [format "%-14s %8s %11s" kind cells area_um2]
foreach kind {logic registers "port buffers" repeaters hold "clock tree" spares taps} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set area  [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    puts [format "%-14s %8d %11.1f" $kind $count $area]
    if {$kind ne "taps"} {
        incr total $count
        set total_area [expr {$total_area + $area}]
    }
}
puts [format "%-14s %8d %11.1f" "placed, no taps or fill" $total $total_area]
