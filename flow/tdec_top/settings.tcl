# ============================================================================
# settings.tcl : layout settings of the top alone
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Spine columns beside each port's register files
set spine_logic     5.022
set spine_gap       4.050
set strip_gap       4.050

# Stripes of M7 kept free for the chip's own buses
set reserve_layer   M7
set reserve_width   3.200
set reserve_pitch   9.600

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 straps over each register file, past its west pin column
set macro_m5_pitch  0.768
set macro_m5_offset 1.200

# M6 straps 0.16 um wide, the next width that the layer takes. A register
# file's current climbs to them on its own M5 straps, which at 5.4 um left
# the upper macro of each port 2.34% below the supply at sign-off (R19). At
# full width the straps took a quarter of the M6 tracks, and the route ended
# with 51 markers (R20). The pitch divides the ports' 63.36 um, so that seven
# pairs cross every register file. At 2.7 um the phase moved from port to
# port, and the files with six VDD straps dropped 2.02% at sign-off against
# 1.79% with seven (R24).
set top_m6_width    0.160
set top_m6_pitch    2.640
set top_m6_offset   0.420

# Clearance of the top's straps around each partition
set partition_grid_halo 1.080

# Top straps on M7 lie between the reserved stripes
set m7_width       0.544
set m7_spacing     0.096
set m7_offset      4.800

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set top_place_density 0.60

# Spare cells of each group, kind and count, in RVT at the smallest drive.
# The kit has no MUX2, so a mux is an AO22 with an INV on its select.
set spare_decoder  {NAND2x1 5 NOR2x1 2 INVx1 5 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
                    AO22x1 1 XOR2x1 1 XNOR2x1 1 BUFx2 1 DFFHQNx1 2}
set spare_settings {NAND2x1 2 NOR2x1 1 INVx1 3 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
                    AO22x1 4 XOR2x1 1 XNOR2x1 1 BUFx2 1 DFFHQNx1 2}
set spare_map      {NAND2x1 2 NOR2x1 1 INVx1 2 AOI21x1 1 OAI21x1 1
                    AO22x1 1 XOR2x1 2 XNOR2x1 2 DFFHQNx1 1}
set spare_status   {NAND2x1 3 NOR2x1 2 INVx1 3 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
                    AO22x1 2 XOR2x1 1 XNOR2x1 1 BUFx2 1 DFFHQNx1 2}
set spare_sweep    {NAND2x1 4 NOR2x1 2 INVx1 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
                    AO22x1 1 XOR2x1 3 XNOR2x1 4 BUFx2 1 DFFHQNx1 2}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Skew among the top's own registers, so that the 100 ps across the
# hierarchy leaves the partition its 50 ps and the partition pins 30 ps
set top_clock_skew    20
# LVT buffers, as inside the partitions, and none weaker than BUFx8: with
# RVT and BUFx4 in the list the trunk to the partition pins took 340 ps
set top_clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set top_clock_root    BUFx24_ASAP7_75t_L
set top_setup_margin  10

# Slew is kept 15% inside the limits on global routes: sign-off's extraction
# put pins that the router saw under 320 ps up to 325 ps
set top_slew_margin   15

# Hold is repaired after the tree on the placement's estimate, only where it
# misses, and then on extracted wires after detailed routing and in the
# ECO in both modes, again only at the ends that miss the margin. The
# routed margin is the gap between the router's extraction and sign-off's:
# on R30b sign-off read top register ends up to 10.2 ps short of the router
# (90% of them within 3.7 ps), most behind the spine's late leaves, so
# 16 ps keeps 5 ps at sign-off. With 7 ps, sign-off read -1.0 ps.
set top_hold_margin        0
set top_routed_hold_margin 16

# Skew among the partition pins on the scan_clk tree, as for the core_clk
# trunk
set scan_clock_skew    20

# Offset at FF of the top's scan_clk register mean from the partitions', on
# the placement's estimate, which the routed tree keeps within about 7 ps
# (specification, section 9.3). Each step is one more root buffer at the
# head of the later branch, about 15 ps at FF. The top's registers of R34
# spread wider than R33's, and at +9.5 ps flat skew into the top read
# 80.6 ps at FF against 70 ps, so the window lies below R33's.
set scan_offset_window {-14 0}
set scan_delay_cell    BUFx24_ASAP7_75t_L
set scan_delay_limit   40

# Slew that the ECO sizes the trees of scan_mode and scan_en to, below the
# kit's 320 ps, since the routing after it can lengthen their nets (eco.tcl)
set held_slew_target 270

# Delay at each mapper ready pin (eco.tcl)
set ready_delay_cell BUFx2_ASAP7_75t_R

# The register files' clock taps lie this far ahead of their nearest leaf's
# input at SS, so that they are clocked before the registers that launch
# their inputs (cts.tcl)
set memory_clock_advance 90
# A tap net feeds at most this many register file buffers, so that their
# load does not slow the registers below it (cts.tcl)
set memory_taps_per_net  2
# and the reset synchronizer's, so that it launches at about the mean
set reset_clock_advance  50

# The partitions' east pins already take every second M4 and M6 track at
# the spine's west side, so the top routes with no further reduction
set top_routing_adjustment 0.0
set top_route_time_limit   900

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

# The upright counter macros stand apart so that the sweep logic and the
# escapes of their 158 west-side pins fit between them
set counter_gap 16.0

# Room for the router at the partitions' east and context pins
set pin_keepout   1.620
set channel_mouth 40.000
