# ============================================================================
# pin_slack.tcl : partition pin slack, flat or through the view
# ============================================================================

source [file dirname [info script]]/check_views.tcl

set analysis [setting ANALYSIS]
set corner   [setting CORNER]
set mode     [setting MODE]
set ports    {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_corner $corner
switch -- $analysis {
    view {
        read_liberty [input_file PORT_VIEW]
        read_verilog [input_file TOP_NETLIST]
        link_design tdec_top
        read_extracted [input_file TOP_SPEF]
    }
    flat {
        read_verilog [input_file PORT_NETLIST]
        read_verilog [input_file TOP_NETLIST]
        link_design -hier tdec_top
        read_extracted [input_file TOP_SPEF]
        set port_spef [input_file PORT_SPEF]
        foreach instance $ports { read_extracted $port_spef $instance }
    }
    default { give_up "analysis $analysis is neither view nor flat" }
}

# ----------------------------------------------------------------------------
# Abutted nets
# ----------------------------------------------------------------------------

if {$analysis eq "flat"} {
    set joints [join_abutted $ports [file rootname [setting FIGURES]].spef]
    read_spef [file rootname [setting FIGURES]].spef
    puts "note  $joints abutted nets joined to the partition's wires"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [input_file SDC]
set_propagated_clock [all_clocks]

# The partition's own constraints bound its lane crossings, which flat
# timing sees and the top's SDC does not, so the same bound is added here
if {$analysis eq "flat"} {
    foreach lane [get_clocks -quiet lane_fclk*] {
        set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $lane
        set_max_delay 941 -ignore_clock_latency -from $lane -to [get_clocks core_clk]
        # Asynchronous clocks have no hold relation
        set_false_path -hold -from [get_clocks core_clk] -to $lane
        set_false_path -hold -from $lane -to [get_clocks core_clk]
    }
}

# ----------------------------------------------------------------------------
# Port budgets' reference
# ----------------------------------------------------------------------------

# The register that the budgets count from differs between the two
# analyses, since the top's sessions see no register inside a view
set budget_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set budget [at_mean_arrival $budget_clock]
if {![dict exists $budget -reference_pin]} { give_up "$budget_clock has no reference register" }
set reference [dict get $budget -reference_pin]
set reference_line [format "reference %s %s %.2f %.2f" $budget_clock [get_full_name $reference] \
    [rise_arrival $reference min] [rise_arrival $reference max]]
puts $reference_line

# ----------------------------------------------------------------------------
# Slack at the pins
# ----------------------------------------------------------------------------

# A hierarchical pin's slack is that of the worst path through it, so both
# analyses give each pin the worst of the same paths. The view's pin is a
# path end for an input and a start for an output.
proc pin_class {name} {
    switch -glob -- $name {
        core_clk - lane_fclk* - scan_clk { return clock }
        rst_n - lane_rst_n*               { return reset }
        lane*                             { return lanes }
        map_*                             { return mapper }
        ctx_*                             { return context }
        cnt_*                             { return sweep }
        pcfg_*                            { return settings }
        pstat_*                           { return status }
        scan_*                            { return scan }
    }
    return other
}

proc slack_ps {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} { return - }
    format %.2f $value
}

set figures [open [setting FIGURES] w]
puts $figures "# $analysis $mode $corner: pin class direction setup_ps hold_ps"
puts $figures $reference_line
foreach name {SDC TOP_NETLIST TOP_SPEF PORT_VIEW PORT_NETLIST PORT_SPEF} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { puts $figures "input $name $::env($name)" }
}
set count 0
foreach instance $ports {
    set pins [get_pins -quiet $instance/*]
    if {![llength $pins]} { give_up "no pins on $instance" }
    foreach pin $pins {
        set name [get_property $pin name]
        puts $figures [format "pin %s %s %s %s %s" [get_full_name $pin] [pin_class $name] \
            [get_property $pin direction] [slack_ps $pin max] [slack_ps $pin min]]
        incr count
    }
}
puts $figures "end $count"
close $figures

puts [format "PASS  %s %s %s: %d partition pins" $analysis $mode $corner $count]
exit 0
