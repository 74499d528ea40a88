# ============================================================================
# check_views.tcl : views, inputs and verdicts shared by the checks
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# Every threshold is read, so that a cell of any flavour links
set vt_names {R L SL}

set failures 0

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

proc judge {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr ::failures
    }
}

# A check that cannot run fails at once
proc give_up {reason} {
    puts "FAIL  $reason"
    exit 1
}

proc finish {} {
    puts [expr {$::failures ? "FAIL  $::failures failed" : "PASS  all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "setting $name is not given" }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} { give_up "input $name missing: $path" }
    return $path
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

proc corner_libraries {corner} {
    if {$corner ni {SS FF}} { give_up "corner $corner is neither SS nor FF" }
    set libs {}
    foreach vt $::vt_names {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    # The register files have a typical view only
    lappend libs $::lib_dir/fakeregfile_32x46.lib $::lib_dir/fakeregfile_128x64.lib
    return $libs
}

proc read_corner {corner} {
    foreach lib [corner_libraries $corner] {
        if {![file isfile $lib]} { give_up "library missing: $lib" }
        read_liberty $lib
    }
}

proc read_cell_lefs {} {
    read_lef $::lef_dir/asap7_tech_1x_201209.lef
    foreach vt $::vt_names { read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $::lef_dir/fakeregfile_32x46.lef
    read_lef $::lef_dir/fakeregfile_128x64.lef
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A database of the router, or a DEF with the abstracts that it needs
proc open_layout {path {box_lefs {}}} {
    switch -- [file extension $path] {
        .odb {
            read_db $path
        }
        .def {
            read_cell_lefs
            foreach lef $box_lefs { read_lef $lef }
            read_def $path
        }
        default { give_up "layout $path is neither .odb nor .def" }
    }
}

# Extracted parasitics where they exist. "placement" estimates them from the
# placement instead, which serves only while the layout is not routed.
proc read_parasitics {spef {path ""}} {
    if {$spef eq "placement"} {
        source $::platform/setRC.tcl
        estimate_parasitics -placement
        puts "note  parasitics estimated from placement, not extracted"
        return
    }
    if {![file isfile $spef]} { give_up "parasitics missing: $spef" }
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# The partitions are read under their instance names, which take "/"
proc read_extracted {spef {path ""}} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ne "/"} { give_up "$spef divides names by $divider, not /" }
    read_parasitics $spef $path
}

# Latest and earliest rising arrival at a pin, in ps
proc rise_arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        give_up "no rising arrival at [get_full_name $pin]"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# A lane pin abuts its top port, so the top's extraction has no net there
# and the partition's wire from its pin starts at no driver. Read as it is,
# that wire keeps its capacitance and loses its resistance, about 30 ps at
# FF on a lane input. Each such net gets a 1 milliohm joint from the top port
# to the partition pin, so that the driver sees the partition's wire.
proc join_abutted {ports file} {
    set joints {}
    foreach instance $ports {
        foreach pin [get_pins $instance/*] {
            set net [get_property $pin net]
            if {$net eq "" || $net eq "NULL"} continue
            set port [get_ports -quiet [get_full_name $net]]
            if {![llength $port]} continue
            set outside 0
            foreach leaf [get_pins -of_objects $net] {
                if {![string match $instance/* [get_full_name $leaf]]} { incr outside }
            }
            if {$outside} continue
            set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
            lappend joints [list [get_full_name $port] $direction $instance [get_property $pin name]]
        }
    }

    set channel [open $file w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"tdec_top\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach joint $joints {
        lassign $joint port direction instance pin
        puts $channel "*D_NET $port 0\n*CONN\n*P $port $direction\n*I $instance:$pin $direction"
        puts $channel "*CAP\n1 $port 0\n*RES\n1 $port $instance:$pin 0.001\n*END\n"
    }
    close $channel
    return [llength $joints]
}

# The top's netlist with the partition's under every instance, both levels'
# parasitics and the joints of the abutted nets. Returns the joint count.
proc read_flat_design {corner ports joints} {
    read_corner $corner
    read_cell_lefs
    read_verilog [input_file PORT_NETLIST]
    read_verilog [input_file TOP_NETLIST]
    link_design -hier tdec_top

    read_extracted [input_file TOP_SPEF]
    set port_spef [input_file PORT_SPEF]
    foreach instance $ports { read_extracted $port_spef $instance }

    set joined [join_abutted $ports $joints]
    read_spef $joints
    puts "note  $joined abutted nets joined to the partition's wires"

    # Tie cells and unused outputs have no wire, but a partition read under
    # the wrong name leaves thousands of drivers bare
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        give_up "unparsed parasitic annotation report"
    }
    puts "note  $bare drivers without parasitics"
    return $joined
}
