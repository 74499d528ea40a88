# ============================================================================
# synth.tcl : gate-level synthesis of one level
# ============================================================================

# Level, output folder, SDC, then the RTL files in read order
set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc     [lindex $argv 2]
set sources [lrange $argv 3 end]

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so the macro views, which are in
# ns, are read last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set vt_list  {R L}

set libraries {}
foreach vt $vt_list {
    lappend libraries \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Timing views of the hardened partitions, at the top
if {[info exists env(BOX_LIBERTY)]} {
    foreach view $env(BOX_LIBERTY) { lappend libraries $view }
}
lappend libraries \
    $lib_dir/fakeregfile_32x46.lib \
    $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_128x64.lef

# The scan twins come after the floorplan, and DFFHQx4 has none.
# Thin cells and clock gates follow the platform's own list; instantiated
# clock gates stay in any case.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that sign-off's RTL check and
# equivalence checking pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The hardened partitions stay instances at the top
set options {}
if {[info exists env(BLACK_BOXES)]} {
    foreach box $env(BLACK_BOXES) { lappend options -blackbox $box }
}
read_rtl -top $level {*}$options {*}$sources

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Nets that a metal-only fix taps keep their names and drivers
set eco_nets [file join [file dirname [info script]] .. flow $level eco_nets.tcl]
if {[file exists $eco_nets]} { read_sdc $eco_nets }
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

# The inner stages guide equivalence checking and leave the netlist as it is
synthesize -stages $out_dir/stages
file mkdir $out_dir/reports
report_results               > $out_dir/reports/synth_results.txt
report_cell_usage            > $out_dir/reports/synth_cells.txt
report_estimate              > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10 > $out_dir/reports/synth_paths.txt
write_netlist $out_dir/synth.v
