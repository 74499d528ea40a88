# ============================================================================
# settings.tcl : layout settings shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Platform and views
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set vt_tags   {R L}

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_tags { set _ $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list \
    $platform/lef/fakeregfile_32x46.lef \
    $platform/lef/fakeregfile_128x64.lef]

# Setup at SS, hold also at FF, and TT for the typical view
foreach {corner tag} {slow SS fast FF typical TT} {
    set ${corner}_libs {}
    foreach vt $vt_tags {
        lappend ${corner}_libs \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
}
set macro_libs [list \
    $lib_dir/fakeregfile_32x46.lib \
    $lib_dir/fakeregfile_128x64.lib]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site           asap7sc7p5t
set row_height     0.270
set site_width     0.054
set utilization    0.54

# The outline is frozen at 143,943 um2, twice as tall as wide. The core is
# sized for the final layout. Beyond the scan flops, which are counted
# exactly, port buffers and placement repair add about 6%, and the clock
# tree and hold buffers 3.5% more now that each lane's FIFO stands beside its
# capture column (5% before, when the padding followed longer lane trees).
set block_area     143943.0
set block_aspect   2.0
set repair_growth  0.06
set tree_growth    0.035
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# The outline froze with the RTL, so the partition's core keeps the width
# that the frozen RTL's netlist gave it (run P4). Later netlists, such as
# one with nets kept for a fix, and the spare cells then only move its
# utilization.
set port_core_sites 4444

# Each lane's FIFO storage stands beside its capture column, so that the
# lane tree stays within the west end of the partition
set fifo_density   0.60

# Pins stay clear of the straps, which end at the core
set core_margin    0.54

# ----------------------------------------------------------------------------
# Top column
# ----------------------------------------------------------------------------

# Channel, least spine and strip in whole rows and sites, which the partition's
# outline follows too
set top_channel     8.100
set top_spine      24.030
set top_strip      24.030
set pin_grid        0.192
set top_margin      1.080
set macro_halo      2.000

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width     0.018
set rail_pitch     0.540
set m5_width       0.120
set m5_spacing     0.072
set m5_pitch       5.400
set m5_offset      0.300
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.400
set m6_offset      0.513

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.68
set capture_density   0.55

# Spare cells hold their inputs on tie-low cells
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_pin    L

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# OCV on cells and nets, wider on the macros' typical-only views
set derate_early       0.95
set derate_late        1.05
set macro_derate_early 0.90
set macro_derate_late  1.10
set macro_masters      {fakeregfile_32x46 fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# LVT tree cells take about 30 ps off each tree's insertion at SS, and the
# lane inputs need that much less hold padding
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew    30

# Slew at the register clock pins at SS, which keeps the typical corner
# under sign-off's 60 ps
set clock_max_slew    55

# Margins in ps over the placement estimate
set setup_margin      10
set hold_margin       10
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Extraction moved hold by up to 10 ps against the estimate, so routed
# layouts are repaired again to keep 5 ps at sign-off
set routed_hold_margin 10
set route_time_limit   900

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# At 0.25 the global route left one or two gcell edges over at the capture
# columns, each with free tracks, and the detailed route was clean
set routing_adjustment 0.20

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold has its own implant, so gaps beside LVT cells need LVT fill
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
