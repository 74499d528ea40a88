.. ============================================================================
.. top_clock_grid_and_eco.rst : top runs R17 to R19, tree, grid and ECO
.. ============================================================================

=====================================
Top: clock tree, power grid and ECO
=====================================

1 Cause
=======

The whole sign-off of R16 with its ECO failed the static drop, and flat
timing failed the core_clk insertion and setup on the mapper's ready::

    fail drop/VDD: 5.4814 % (at most 1), 38.4 mV at g_spine[6].u_spine.u_ram_lo.u_macro
    FAIL  core_clk insertion SS        634.4 ps, limit 595 ps
    FAIL  flat setup SS                WNS -33.7 ps, TNS -1096.1 ps

The register files' supply pins are M4 rails across the macro. The top's
M5 straps stop at each macro's halo, so the lower macro of every port met
the grid at one node. R17, the first top on the new outline, broke the
insertion down at the tree stage (SS, the flow's estimate)::

    partition pins                 362.9     365.8     370.3
    partition registers            562.7     565.7     570.1
    top registers                  499.7     541.7     590.4
    partition insertion            199.9

The partition's own tree (200 ps) was under its plan of 250 ps. The trunk
to the partition pins took 366 ps against 250 ps, in seven levels of RVT
buffers down to BUFx4 at 45 to 65 ps each, and was held that long by the
top's register tree, which the trunk balances against.

2 Fix
=====

R18 builds the top's tree from LVT buffers of BUFx8 and up, and gives every
register file M5 straps of its own at a 0.768 um pitch over its full
height, joined to each M4 rail and to the M6 straps. A drop estimate at the
tree stage (40 mW a partition, 2 and 4 mW a register file, the M7 straps as
sources) gave 3.87% on R16's grid, 1.14% with the straps at 1.536 um and
0.82% at 0.768 um.

Hold into the partitions is repaired only to 7 ps, since their views now
carry the partition's OCV, and the top's own paths to 15 ps. The routed
repair left 5 pins past their slew limit after three rounds. Mended in the
ECO by new buffers, those buffers were legalized far from their drivers in
the 81% full spine, and setup fell to -117.7 ps on the status read paths.
R19 gives the routed repair six rounds with slew and load included, and the
ECO mends setup by sizing and swapping alone.

3 Result
========

The figures are listed in the following table, from the flow's own reports
(tree stage at the placement estimate, the rest on extracted wires) and from
flat timing with the router's extraction of both final layouts.

=========================================  ===========  ===========  ===========
Figure                                     R17, tree    R18, tree    R19, ECO
=========================================  ===========  ===========  ===========
partition pins, SS mean (ps)               365.8        269.3        229.5
partition registers, SS mean (ps)          565.7        469.1        429.4
skew across the hierarchy, SS (ps)         90.6         82.1         71.2
setup WNS, func SS (ps)                    -0.0         +44.0        +10.1
hold WNS, FF (ps)                          +15.0        +15.0        +14.8
pins past a slew limit                     n/a          n/a          0
router markers                             n/a          n/a          0
flat core_clk insertion, SS (ps)           n/a          n/a          476.1
flat core_clk skew, SS / FF (ps)           n/a          n/a          68.9 / 47.6
flat setup WNS, SS (ps)                    n/a          n/a          +4.9
flat hold WNS, SS / FF (ps)                n/a          n/a          +33.4 / +10.3
=========================================  ===========  ===========  ===========

The mapper paths are compared across the levels in the following table, at
SS on R19 and P4 with the router's extraction.

====================================  ==================  ============  ============
Path                                  partition, budget   top, views    flat
====================================  ==================  ============  ============
map_ready into the skid buffer        +92.8 ps (460 ps)   +56.8 ps      +52.1 ps
skid buffer to map_data               +193.0 ps (460 ps)  +18.3 ps      +30.0 ps
====================================  ==================  ============  ============

On the output side the top is harder than flat. On map_ready the top passes
4.7 ps more than flat, and that difference is not explained yet, so the top's
view of these paths is not shown to be at least as hard as flat timing. The
partition's budget of 460 ps assumes 40 ps between the block pin and the
partition pin and a top whose registers stand at the partitions' mean. In
R19 the top's port buffer and wire take 63 ps, and the top's reference
register is clocked about 20 ps after the partitions' mean, so a map_ready
edge reaches the partition about 44 ps later than its budget. The
partition's own 92.8 ps covers that, but neither level checks the split
alone. Flat timing, in ``make checks``, is the check that holds both.

4 Sign-off of R19 and what followed
===================================

The whole sign-off of R19 passed 26 checks, levels and the outline goals
among them, and failed two::

    FAIL  ir           0 of 2 items passed, 820 s
            fail drop/VDD: 2.3374 % (at most 2), 16.4 mV at g_spine[5].u_spine.u_ram_hi.u_macro
            fail drop/VSS: 2.3257 % (at most 2), 16.3 mV at g_spine[4].u_spine.u_ram_hi.u_macro
    FAIL  electrical   6 of 13 items passed, 216 s
            fail slew/func/SS: 8 pins over; worst u_reset_sync.u_bypass/B1 0.4508 ns (at most 0.32)
            fail port_buffers: 4241 ports meet logic with no buffer or pad between: cfg_out_valid, ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=1.4393e+05 power_mw=434.64 setup_slack_ns=0.020702 hold_slack_ns=0.007452
    SIGNOFF FAIL tdec_top (not signed off): 26 passed; failed: ir, electrical; open: parasitics

The drop sat at the register files again, 2.85 times the floorplan estimate
of 0.82%: each macro's current climbs its M5 straps to M6 straps 5.4 um
apart. The reset bypass inverter, a kit cell that repair leaves alone, stood
80 um from its mux, seven other pins were a few ps past 320 ps on sign-off's
extraction, and placement repair had taken the buffer off cfg_out_valid.

R20 put the top's M6 straps at 2.7 um at full width (estimate 0.40%), kept
slew 15% inside its limit on global routes, and in the ECO put back every
port buffer that repair had taken and set the select inverters beside their
muxes. The straps took a quarter of the M6 tracks and the route ended with
51 markers, so R20 was stopped. R21 narrowed the straps to 0.16 um (estimate
0.59%), and its route ended with 17 markers where the straps met the M5 and
M6 pins at the partitions' south and east edges. Routing the marked nets
again in the ECO left 27. R22 stops the top's straps 1.08 um short of each
partition, and its route ended with no marker.

R22's own ECO first lost 271 ps of setup: the ECO's 150 sizings and its
hold cells sent their nets through the crowded channels again, and some
came back far longer. The ECO therefore makes no setup repair of its own and
ends with the router's repair on extracted wires, which undoes any losing
round; it ended at +6.0 ps setup and +9.7 ps hold on the router's
extraction. Its whole sign-off, stopped after the drop check, read::

    FAIL  electrical   10 of 13 items passed, 224 s
            fail slew/func/SS: 6 pins over; worst load_slew82329/A 0.3631 ns (at most 0.32)
    FAIL  slack        44 of 45 items passed, 225 s
            fail setup/func/SS: -0.011161 ns (at least 0), u_cfg_decoder.stat_rd_valid$_SDFF_PP0_/QN
                 to u_status.rd_data[19]$_SDFF_PP0_/D; 2 of 19166 endpoints miss
    FAIL  ir           0 of 2 items passed, 1109 s
            fail drop/VDD: 2.0156 % (at most 2), 14.1 mV at g_spine[5].u_spine.u_ram_hi.u_macro
            fail drop/VSS: 2.0014 % (at most 2), 14 mV at g_spine[0].u_spine.u_ram_hi.u_macro

The other 17 checks that ran passed, routing among them, and the port
buffers now miss only at the abutted lane pins. Sign-off's extraction read
the status read paths 17 ps slower than the router's and six pins up to 13%
past their slew limit. The drop estimate had fallen to 0.59%, but sign-off
measured 2.02%, so the estimate is a guide to direction only.

R23 added a second pair of M7 straps in every free gap of the reserve
(estimate 0.36%). Its first detailed route left 35 markers, all at the
mouth of the channel between ports 1 and 2 on the spine's west side, and the
repair rounds raised them to about 135, so R23 was stopped and the straps
taken back. That is the third attempt at the drop, and the limit stands
missed at R22's 2.02%.

R24 is R22's routed layout with a new ECO, whose repair on extracted wires
aims 20 ps past setup and 20% inside the slew limits. It ended at +35.8 ps
setup and +9.7 ps hold on the router's extraction, with no pin past a limit
and no router marker.

5 Sign-off of R24
=================

The whole sign-off of R24 with ``--record`` ran at the flow of commit
dbda362::

    FAIL  electrical   10 of 13 items passed, 173 s
            fail slew/func/SS: 4 pins over; worst load_slew82329/A 0.3631 ns (at most 0.32),
                 u_clock_mux.u_select_inv/A 0.3583 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 173 s
    OPEN  ir           0 of 2 items passed, 603 s
            fail drop/VDD: 2.0156 % (at most 2), 14.1 mV at g_spine[5].u_spine.u_ram_hi.u_macro
            fail drop/VSS: 2.0014 % (at most 2), 14 mV at g_spine[0].u_spine.u_ram_hi.u_macro
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=1.4393e+05 power_mw=435.52 setup_slack_ns=0.028863
             hold_slack_ns=0.009424 die_aspect=2.0064
    SIGNOFF FAIL tdec_top (not signed off): 26 passed; failed: electrical;
             open: ir, parasitics

The four slew misses lie on one net, from a BUFx2 in the south strip to the
clock mux select inverter and a buffer 170 um away on the spine. It carries
scan_mode, which case analysis holds constant in both modes, so neither the
flow's repair nor its reports saw a transition on it. The project's checks
on the same layout pass: flat timing (insertion 456.1 ps, skew 64.7 and 44.2
ps, setup +9.9 ps, hold +33.3 and +10.1 ps), all 16 lanes at SS and FF
(``runs/lane_report.rst``), the floorplan of both levels, SLVT 0%, all 16
scan chains and the reset check. ``make handoff`` wrote and read back both
levels in both modes.
