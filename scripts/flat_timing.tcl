# ============================================================================
# flat_timing.tcl : core_clk tree and slack across the hierarchy
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set corner [setting CORNER]
set ports  {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_corner $corner
read_cell_lefs
read_verilog [input_file PORT_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design -hier tdec_top

# The partitions are read under their instance names, which take "/"
proc read_extracted {spef {path ""}} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ne "/"} { give_up "$spef divides names by $divider, not /" }
    read_parasitics $spef $path
}

read_extracted [input_file TOP_SPEF]
set port_spef [input_file PORT_SPEF]
foreach instance $ports {
    read_extracted $port_spef $instance
}

# Tie cells and unused outputs have no wire, but a partition read under the
# wrong name leaves thousands of drivers bare
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    give_up "unparsed parasitic annotation report"
}
puts "note  $bare drivers without parasitics"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [input_file SDC]
set_propagated_clock [all_clocks]

# The lane crossings lie inside the partitions, whose own constraints bound
# them. The top's constraints never see them behind the partition's timing
# view, so the same bound is repeated here for every lane clock.
set period 941
foreach lane [get_clocks lane_fclk*] {
    set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $lane
    set_max_delay $period -ignore_clock_latency -from $lane -to [get_clocks core_clk]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to $lane
    set_false_path -hold -from $lane -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# core_clk insertion and skew
# ----------------------------------------------------------------------------

set insertion_limit 595
set skew_limit      100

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
judge "core_clk insertion $corner" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps, limit %d ps" $latest $insertion_limit]
judge "core_clk skew $corner" [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.1f ps over %d registers, limit %d ps" [expr {$latest - $earliest}] [llength $arrivals] $skew_limit]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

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

# Worst path of each group
report_checks -path_delay max
report_checks -path_delay min

finish
