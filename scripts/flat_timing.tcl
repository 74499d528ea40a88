# ============================================================================
# flat_timing.tcl : clock trees and slack across the hierarchy
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set mode   [setting MODE]
set corner [setting CORNER]
set ports  {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

if {$mode ni {func shift}} { give_up "mode $mode is neither func nor shift" }

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set core_insertion_limit 595
set core_skew_limit      100

# scan_clk budgets by corner (specification, section 9.3). The skew is
# taken between the registers of the two levels in each direction, since a
# crossing end from a partition into the top keeps less hold margin than
# one the other way. The lockup latches are left out, as they keep about
# half a period.
set scan_insertion_limit        [dict create SS 800 FF 450]
set scan_partition_to_top_limit [dict create SS 151 FF  70]
set scan_top_to_partition_limit [dict create SS 214 FF 104]
# How far a register may stand after and before the mean arrival, which the
# port budgets count from, by level: {after before}
set scan_mean_limits [dict create \
    partitions [dict create SS {118 174} FF {56 78}] \
    top        [dict create SS {157 187} FF {64 84}]]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

set joined [read_flat_design $corner $ports [setting JOINTS]]
judge "abutted lane nets $corner" [expr {$joined > 0}] "$joined joined to the partition's wires"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [input_file SDC]
set_propagated_clock [all_clocks]

# The lane crossings lie inside the partitions, whose own constraints bound
# them. The top's constraints never see them behind the partition's timing
# view, so the same bound is repeated here for every lane clock. Shift has
# no lane clock and takes no bound.
if {$mode eq "func"} {
    set period 941
    foreach lane [get_clocks lane_fclk*] {
        set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $lane
        set_max_delay $period -ignore_clock_latency -from $lane -to [get_clocks core_clk]
        # Asynchronous clocks have no hold relation
        set_false_path -hold -from [get_clocks core_clk] -to $lane
        set_false_path -hold -from $lane -to [get_clocks core_clk]
    }
}

# Worst slack of the paths that the options select, with the end that has it
proc worst_path {side args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc slack_text {worst} {
    format "%.1f ps at %s" {*}$worst
}

# ----------------------------------------------------------------------------
# Lane inputs
# ----------------------------------------------------------------------------

set lane_inputs [get_ports {lane*_data* lane*_valid lane*_cws lane*_uncorr lane*_chan*}]
set lane_setup  [worst_path max -from $lane_inputs]
set lane_hold   [worst_path min -from $lane_inputs]
if {![llength $lane_setup] || ![llength $lane_hold]} { give_up "no timed path from the lane inputs" }
puts "note  lane inputs $mode $corner setup [slack_text $lane_setup], hold [slack_text $lane_hold]"

if {$mode eq "func"} {

    # ------------------------------------------------------------------------
    # core_clk insertion and skew
    # ------------------------------------------------------------------------

    set root [rise_arrival [get_ports core_clk] max]
    set levels [dict create top {} partitions {}]
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        set master   [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeregfile* $master]} continue
        set arrival [expr {[rise_arrival $pin max] - $root}]
        lappend arrivals $arrival
        set level [expr {[lindex [split $instance /] 0] in $ports ? "partitions" : "top"}]
        dict lappend levels $level $arrival
    }
    if {![llength $arrivals]} { give_up "core_clk reaches no register" }

    dict for {level values} $levels {
        if {![llength $values]} { give_up "core_clk reaches no register of the $level" }
        puts [format "core_clk %-10s %6d registers  insertion %6.1f to %6.1f ps" \
            $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    judge "core_clk insertion $corner" [expr {$latest <= $core_insertion_limit}] \
        [format "%.1f ps, limit %d ps" $latest $core_insertion_limit]
    judge "core_clk skew $corner" [expr {$latest - $earliest <= $core_skew_limit}] \
        [format "%.1f ps over %d registers, limit %d ps" [expr {$latest - $earliest}] [llength $arrivals] $core_skew_limit]

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------

    set setup_worst [worst_slack -max]
    set setup_total [total_negative_slack -max]
    set hold_worst  [worst_slack -min]
    set hold_total  [total_negative_slack -min]

    # Setup is a target at SS only, hold at both corners
    if {$corner eq "SS"} {
        judge "flat setup $corner" [expr {$setup_worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_worst $setup_total]
    } else {
        puts [format "note  flat setup %s WNS %.1f ps, TNS %.1f ps (not a target)" $corner $setup_worst $setup_total]
    }
    judge "flat hold $corner" [expr {$hold_worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_worst $hold_total]

} else {

    # ------------------------------------------------------------------------
    # scan_clk insertion and skew
    # ------------------------------------------------------------------------

    # Every register and latch that scan_clk reaches, by level. A latch is
    # measured at its rising clock like the flops, so that all sinks compare
    # on one edge of the tree.
    set root [rise_arrival [get_ports scan_clk] max]
    set levels [dict create "top registers" {} "top lockup latches" {} "partition lockup latches" {}]
    foreach instance $ports { dict set levels $instance {} }
    set arrivals {}
    foreach pin [all_registers -clock scan_clk -clock_pins] {
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fakeregfile* $master]} continue
        set arrival [expr {[rise_arrival $pin max] - $root}]
        lappend arrivals $arrival
        set instance [lindex [split [get_full_name $cell] /] 0]
        if {[string match DLL* $master]} {
            set level [expr {$instance in $ports ? "partition lockup latches" : "top lockup latches"}]
        } elseif {$instance in $ports} {
            set level $instance
        } else {
            set level "top registers"
        }
        dict lappend levels $level $arrival
    }
    if {![llength $arrivals]} { give_up "scan_clk reaches no register" }

    dict for {level values} $levels {
        if {![llength $values]} { give_up "scan_clk reaches nothing in $level" }
        set latest   [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        puts [format "scan_clk %-18s %6d sinks  insertion %6.1f to %6.1f ps  skew %6.1f ps" \
            $level [llength $values] $earliest $latest [expr {$latest - $earliest}]]
    }

    set latest         [tcl::mathfunc::max {*}$arrivals]
    set earliest       [tcl::mathfunc::min {*}$arrivals]
    set insertion_limit [dict get $scan_insertion_limit $corner]
    judge "scan_clk insertion $corner" [expr {$latest <= $insertion_limit}] \
        [format "%.1f ps, limit %d ps" $latest $insertion_limit]
    puts [format "note  scan_clk skew %s %.1f ps over all %d sinks, latches included" \
        $corner [expr {$latest - $earliest}] [llength $arrivals]]

    set top [dict get $levels "top registers"]
    set partitions {}
    foreach instance $ports { lappend partitions {*}[dict get $levels $instance] }
    set limit [dict get $scan_partition_to_top_limit $corner]
    set skew  [expr {[tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$partitions]}]
    judge "scan_clk skew into top $corner" [expr {$skew <= $limit}] \
        [format "%.1f ps, latest top register less earliest partition register, limit %d ps" $skew $limit]
    set limit [dict get $scan_top_to_partition_limit $corner]
    set skew  [expr {[tcl::mathfunc::max {*}$partitions] - [tcl::mathfunc::min {*}$top]}]
    judge "scan_clk skew from top $corner" [expr {$skew <= $limit}] \
        [format "%.1f ps, latest partition register less earliest top register, limit %d ps" $skew $limit]

    # ------------------------------------------------------------------------
    # Port budgets' reference
    # ------------------------------------------------------------------------

    # The shift budgets count from the mean scan_clk arrival, midway between
    # early and late, at the rising-edge registers that a session sees. The
    # top's own session sees only its own registers.
    set sums [dict create top {0 0} every {0 0}]
    set spans [dict create top {} partitions {}]
    foreach pin [all_registers -rise_clock scan_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeregfile* [get_property $cell ref_name]]} continue
        set arrival [expr {([rise_arrival $pin min] + [rise_arrival $pin max]) / 2 - $root}]
        set inside [expr {[lindex [split [get_full_name $cell] /] 0] in $ports}]
        dict lappend spans [expr {$inside ? "partitions" : "top"}] $arrival
        set groups [expr {$inside ? {every} : {top every}}]
        foreach group $groups {
            lassign [dict get $sums $group] total count
            dict set sums $group [list [expr {$total + $arrival}] [incr count]]
        }
    }
    set means {}
    foreach group {top every} {
        lassign [dict get $sums $group] total count
        if {!$count} { give_up "no rising-edge register of scan_clk in $group" }
        lappend means [expr {$total / $count}]
    }
    lassign $means top_mean every_mean
    puts [format "note  scan_clk mean arrival %s: %.1f ps at the top's own registers, %.1f ps at every register, %.1f ps apart" \
        $corner $top_mean $every_mean [expr {$top_mean - $every_mean}]]

    # A port end's margin depends on how far its register stands from the
    # mean, later for an input and earlier for an output
    dict for {level values} $spans {
        set late  [expr {[tcl::mathfunc::max {*}$values] - $every_mean}]
        set early [expr {$every_mean - [tcl::mathfunc::min {*}$values]}]
        set limit [dict get $scan_mean_limits $level $corner]
        lassign $limit late_limit early_limit
        judge "scan_clk $level after mean $corner" [expr {$late <= $late_limit}] \
            [format "%.1f ps, limit %d ps" $late $late_limit]
        judge "scan_clk $level before mean $corner" [expr {$early <= $early_limit}] \
            [format "%.1f ps, limit %d ps" $early $early_limit]
    }

    # ------------------------------------------------------------------------
    # Slack at every end
    # ------------------------------------------------------------------------

    set setup_worst [worst_path max]
    set hold_worst  [worst_path min]
    if {![llength $setup_worst] || ![llength $hold_worst]} { give_up "no timed path in shift" }
    judge "shift setup $corner" [expr {[lindex $setup_worst 0] >= 0}] \
        [format "%s, TNS %.1f ps" [slack_text $setup_worst] [total_negative_slack -max]]
    judge "shift hold $corner" [expr {[lindex $hold_worst 0] >= 0}] \
        [format "%s, TNS %.1f ps" [slack_text $hold_worst] [total_negative_slack -min]]

    # ------------------------------------------------------------------------
    # Scan ports
    # ------------------------------------------------------------------------

    foreach {name direction} {scan_in -from scan_out -to} {
        set pins [get_ports -quiet $name*]
        if {![llength $pins]} { give_up "no $name port" }
        foreach {side check} {max setup min hold} {
            set worst [worst_path $side $direction $pins]
            if {![llength $worst]} { give_up "no $check path at the $name ports" }
            judge "$name $check $corner" [expr {[lindex $worst 0] >= 0}] [slack_text $worst]
        }
    }

    # ------------------------------------------------------------------------
    # Shift ends by kind
    # ------------------------------------------------------------------------

    # The reset ends are the synchronizers' asynchronous pins, so their late
    # and early checks are recovery and removal
    set kinds {
        "reset ends"      DFFASR*  {RESETN SETN}  {recovery removal}
        "lockup latch D"  DLL*     {D}            {setup hold}
        "scan-flop D"     SDF*     {D}            {setup hold}
        "scan-flop SI"    SDF*     {SI}           {setup hold}
    }
    foreach {kind masters names checks} $kinds {
        set cells [get_cells -hierarchical -quiet -filter "ref_name =~ $masters"]
        set filter [join [lmap name $names { string cat "name == " $name }] " || "]
        set pins [get_pins -quiet -of_objects $cells -filter $filter]
        if {![llength $pins]} { give_up "no $kind in the design" }
        foreach side {max min} check $checks {
            set worst [worst_path $side -to $pins]
            if {![llength $worst]} { give_up "no $check path at the $kind" }
            judge "$kind $check $corner" [expr {[lindex $worst 0] >= 0}] \
                [format "%s (%d pins)" [slack_text $worst] [llength $pins]]
        }
    }
}

# Worst path of each group
report_checks -path_delay max
report_checks -path_delay min

finish
