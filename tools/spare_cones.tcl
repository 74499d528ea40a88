# ============================================================================
# spare_cones.tcl : candidate fix cones mapped onto the spare kinds
# ============================================================================

# Cone, then the output folder
set cone    [lindex $argv 0]
set out_dir [lindex $argv 1]

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set libraries {}
foreach group {INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
               AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_$group
}
read_liberty $libraries

# Only the kinds that the spare groups hold. The tie cell serves the cones'
# constant outputs and is left out of the counts.
set kinds {INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 AO22x1 DFFHQNx1 TIELOx1}
set_dont_use {*}
unset_dont_use [lmap kind $kinds { set _ ${kind}_ASAP7_75t_R }]
set_port_buffer -none

# ----------------------------------------------------------------------------
# Build and count
# ----------------------------------------------------------------------------

# With no clock the cone is built for area, as a hand-placed fix would be
read_rtl -top spare_cones -parameter "CONE=\"$cone\"" [file join [file dirname [info script]] spare_cones.sv]
synthesize
file mkdir $out_dir
report_cell_usage > $out_dir/$cone.txt
