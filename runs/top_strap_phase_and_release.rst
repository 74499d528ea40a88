.. ============================================================================
.. top_strap_phase_and_release.rst : top runs R25 to R27 and the release run
.. ============================================================================

==========================================
Top: M6 strap phase, held nets and release
==========================================

1 Cause
=======

The whole sign-off of R24 left two misses of the top's own, the static drop
at the upper register file of a port and the slew on one net::

    fail drop/VDD: 2.0156 % (at most 2), 14.1 mV at g_spine[5].u_spine.u_ram_hi.u_macro
    fail drop/VSS: 2.0014 % (at most 2), 14 mV at g_spine[0].u_spine.u_ram_hi.u_macro
    fail slew/func/SS: 4 pins over; worst load_slew82329/A 0.3631 ns (at most 0.32),
         u_clock_mux.u_select_inv/A 0.3583 ns (at most 0.32)

2 Diagnosis
===========

Sign-off's voltage and current maps of R24 were read around the worst
macro. Its power at the workload's activity is 7.85 mW (11.2 mA), about
four times the plan's 2 mW. The current leaves the M7 straps at x = 255.0 um
and 264.6 um through 1.6 to 1.7 mA vias on each M6 strap, and runs 4.3 to
5.3 um along M6 straps of 0.16 um (about 2.4 ohm per um) to the macro's
centre under the reserved stripe. That lateral run is most of the 14 mV.

The drop was not the same in every port. The upper and lower macros of
ports 1 and 3 read 1.75% to 1.79%, those of the other six ports 1.97% to
2.02%. The M6 pitch of 2.7 um does not divide the ports' pitch of 63.36 um,
so the straps fall at a different height on each 16.8 um tall macro, and
counting them gives seven VDD straps across the macros of ports 1 and 3 and
six across the others.

The slew misses lie on one net, from a BUFx2 in the south strip to the
clock mux select inverter and a buffer 170 um away on the spine. It carries
scan_mode, which both modes hold constant, so the timer gives it no
transition and no repair sees it. With the case taken off in the router's
session the same four pins read 331 to 369 ps at SS.

3 Runs
======

R25 added one more M7 pair over the west half of the upper register files,
in the free gap before their reserved stripe, and nowhere else. Its route
left 113 markers after the second detailed route call, 67 of them at the
mouth of the channel between ports 1 and 2 (as in R23), and 27 after the
repair rounds, so R25 was stopped in its ECO. A second M7 pair is taken to
crowd that mouth, since the trunk and the spine's long nets run along M7.

R26 keeps one M7 pair a gap and puts the top's M6 straps at 2.64 um, which
divides 63.36 um, with the phase chosen so that seven pairs cross every
register file. Its route ended with no marker and no overflow beyond 4
tracks, but the finish stage read -147.4 ps of setup on the status read
paths (``u_cfg_decoder.target_addr`` to ``u_status.rd_data``), where one
OA332x2 drove 34 fF. Its first ECO ended at +0.8 ps setup and +10.3 ps
hold on the router's extraction. Sign-off of that ECO, with only the
drop, power, slack and electrical checks and without the partitions'
power (no partition run lay in that build folder), read::

    PASS  power        19 of 19 items passed, 252 s
    FAIL  ir           2 of 3 items passed, 478 s
            pass drop/VDD: 1.7799 % (at most 2), 12.5 mV at g_spine[3].u_spine.u_ram_hi.u_macro
            pass drop/VSS: 1.7859 % (at most 2), 12.5 mV at g_spine[3].u_spine.u_ram_hi.u_macro
            fail pending/*: nothing fails under the pending row tdec_top:ir: remove the row
    FAIL  slack        44 of 45 items passed, 250 s
            fail hold/shift/FF: -0.003105 ns (at least 0), scan_in[13] to
                 g_spine[1].u_spine.wr_data_q[82]$_DFF_P_/SI; 2 of 13781 endpoints miss

The ECO stage gained three steps for R27, run again on R26's routed layout:

* Pins that break a slew limit only with the case on scan_mode and scan_en
  taken off have their drivers sized up two steps in LVT, and the case is
  put back after. On R24's layout this sized the scan_mode driver from
  BUFx2 to BUFx4f and left the four pins under 250 ps. On R26 no such pin
  was left, and R26's first ECO had wrongly sized status path drivers in
  this step, because it then took every violator.
* The hold cell behind each scan_in port buffer takes the slowest size
  (HB4xp67), since the flow read these shift paths at FF 13 ps kinder than
  sign-off did. Shift setup on them has over 3 ns in hand.
* The repair on extracted wires routes a round for any gain. Without that it
  stopped after one round at +0.8 ps, and with it alone the ECO ended at
  +20.7 ps.

R27 ended at +21.8 ps setup and +13.3 ps hold (shift, FF) on the router's
extraction, with no router marker, antenna or wiring fault.

The figures of the runs are listed in the following table, on the router's
extraction except where marked as sign-off's.

==========================  ===========  ===========  ===========  ===========
Figure                      R24          R25          R26          R27
==========================  ===========  ===========  ===========  ===========
grid change                 none         M7 pair      M6 2.64 um   M6 2.64 um
router markers              0            27           0            0
setup after the ECO, ps     +35.8        stopped      +0.8         +21.8
hold after the ECO, ps      +9.7         stopped      +10.3        +13.3
drop, sign-off, VDD         2.0156%      n/a          1.7799%      1.7799%
top's own cells             45,590       50,939       54,101       54,243
==========================  ===========  ===========  ===========  ===========

The top's own cells rose by about 8,600 from R24 to R27. By
``scripts/cell_kinds.tcl`` the hold cells went from 6,873 (451 um2) to
15,113 (1,042 um2), and logic and repeaters rose by about 1,000 each. The
hold cells were added by the route stage's repair, ahead of the ECO, on
R26's new routing. Why that routing asked for so many more was not found.
The count is no limit, and the outline is unchanged.

4 Sign-off of R27
=================

The whole sign-off of R27 with ``--record`` ran on the top of commit
dbf8175 and the partition's P4 (verdict lines shortened)::

    PASS  slack        45 of 45 items passed, 576 s
    OPEN  parasitics   0 of 3 items passed, 573 s
    OPEN  electrical   12 of 13 items passed, 574 s
    PASS  ir           2 of 2 items passed, 1493 s
            drop/VDD: 1.7799 % (at most 2), 12.5 mV at g_spine[3].u_spine.u_ram_hi.u_macro
            drop/VSS: 1.7859 % (at most 2), 12.5 mV at g_spine[3].u_spine.u_ram_hi.u_macro
    PASS  clocks       10 of 10 items passed, 4317 s
    PASS  drc          3 of 3 items passed, 4682 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=1.4393e+05 power_mw=436.22 setup_slack_ns=0.032878
             hold_slack_ns=0.007099 die_aspect=2.0064
    SIGNOFF OPEN tdec_top (not signed off): 27 passed; open: parasitics, electrical

Every check passes except the two that stay open as 'tool:' rows on the
4,256 lane pins that abut the partitions (the port buffer item of electrical
and the parasitics of those nets). Those rows were tried again with
sign-off 1.6d and read as in R24. Setup is +32.9 ps at SS (a status read
path from the reset synchronizer), and hold is +7.1 ps at FF in shift mode,
at least the 5 ps kept at both levels. The slew items, which R24 failed,
pass in both modes at every corner.


5 Release run
=============

The release run, one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ba1fb98, rebuilt R27 bit for bit (the DEF and netlist of
each stage have R27's checksums). Under the release bars the top ended on
SIGNOFF FAIL with 28 checks passed, the record among them, and the two
'tool:' rows failed, as the release record gives in full (Release 1.0,
section 3). The project's checks on it passed: flat timing (insertion
495.2 ps at SS, skew 76.2 and 59.3 ps, setup +1.0 ps, hold +33.3 and
+9.7 ps), all 16 lanes at SS and FF, the floorplans, SLVT 0%, all scan
chains and the reset check.

6 Left unchecked
================

Flat setup is met by 1.0 ps, on the path from the reset synchronizer to
cfg_out_valid, where the top's own view reads +54.8 ps. The cause of the
8,240 further hold cells of R26's route stage was not found. R25's markers
are put down to M7 crowding at the channel mouth from R23 and R25 alike,
and this was not traced net by net.
