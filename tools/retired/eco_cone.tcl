# ============================================================================
# eco_cone.tcl : synthesis of an ECO cone onto spare kinds
# ============================================================================

# Netlist, file of spare kinds, report folder, constraints, seed, then the
# sources in read order
set netlist    [lindex $argv 0]
set kinds_file [lindex $argv 1]
set report_dir [lindex $argv 2]
set sdc        [lindex $argv 3]
set seed       [lindex $argv 4]
set sources    [lrange $argv 5 end]

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $libraries

# Only the kinds that the spare cells offer, each with its count
set held [dict create]
set source [open $kinds_file]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line kind count
    dict set held $kind $count
}
close $source
set kinds [dict keys $held]
if {![llength $kinds]} { error "no spare kinds in $kinds_file" }

# The mapper needs an inverter, a buffer and a two-input NAND or NOR. One
# that the spares lack is left free, and the ECO stage refuses a cone that
# uses it.
foreach {pattern stand_in} {{INVx*} INVx1_ASAP7_75t_R {BUFx*} BUFx2_ASAP7_75t_R {NAND2x* NOR2x*} NAND2x1_ASAP7_75t_R} {
    set offered 0
    foreach glob $pattern { incr offered [llength [lsearch -all -glob $kinds $glob]] }
    if {!$offered} { lappend kinds $stand_in }
}
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $kinds} { lappend barred [get_name $cell] }
}
set_dont_use $barred

# The cone joins nets inside the partition, so its ports get no buffers
set_port_buffer -none

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

read_rtl -top tdec_marker_wrap {*}$sources

# The constraints give each port the arrival of its net in the layout, so
# that the late inputs get the short paths
read_sdc $sdc
synthesize -seed $seed

file mkdir $report_dir
report_cell_usage         > $report_dir/cone_cells.txt
report_checks             > $report_dir/cone_paths.txt

# Synthesis knows the kinds but not their counts, so a cone that needs more
# cells of a kind than the spares hold is refused here, and another seed
# may be drawn
set used [dict create]
foreach cell [get_cells *] { dict incr used [get_property $cell ref_name] }
set short {}
dict for {kind count} $used {
    set free [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
    if {$count > $free} { lappend short "$count $kind against $free" }
}
if {[llength $short]} { error "cone of seed $seed does not fit the spares: [join $short {, }]" }
write_netlist $netlist
