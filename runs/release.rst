.. ============================================================================
.. release.rst : verdict lines of the release runs
.. ============================================================================

========
Releases
========

1 Release 1.3
=============

1.1 Run
-------

Release 1.3 is commit 036c264. The release run was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with ``build/``
linked to an empty cache folder and the layout thread count pinned at 8. It
built P5, took P5e from it with the patches applied to copies of the
sources, wrote P5e's views with the arcs of both modes, and laid out the top
R33 from the patched RTL on those views. The DEF checksums of P5, P5e and
R33 and P5e's slow view equal those of the stage-by-stage runs. It then ran
the sign-off command under the release bars on P5e and on R33, the project's
own checks and the hand-off. It took 58 minutes, from 12:05 to 13:03 UTC on
2026-12-23, with CI running beside it for 18 of them.

1.2 tdec_port_eco
-----------------

The ECO partition's verdict lines, with notes and figures left out::

    signoff 1.6d: tdec_port_eco (block, asap7); logs in /var/cache/chixoy/rel13/signoff/tdec_port_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  bench        17 of 17 items passed, 92 s
    PASS  crossings    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 116 s
    PASS  corners      11 of 11 items passed, 121 s
    PASS  slack        39 of 39 items passed, 121 s
    PASS  frozen       5 of 5 items passed, 135 s
    PASS  equiv        5 of 5 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  routing      6 of 6 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 332 s
    PASS  drc          3 of 3 items passed, 345 s
    PASS  rtl          5 of 5 items passed, 402 s
    PASS  exceptions   3 of 3 items passed, 624 s
    PASS  clocks       16 of 16 items passed, 625 s
    PASS  constrained  19 of 19 items passed, 625 s
    PASS  sdc          22 of 22 items passed, 626 s
    PASS  power        5 of 5 items passed, 709 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 1013 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tdec_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

1.3 tdec_top
------------

The top's verdict lines, with notes and figures left out::

    signoff 1.6d: tdec_top (block, asap7); logs in /var/cache/chixoy/rel13/signoff/tdec_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 26 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  bench        31 of 31 items passed, 85 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  rtl          6 of 6 items passed, 130 s
    FAIL  parasitics   0 of 3 items passed, 137 s
    FAIL  electrical   12 of 13 items passed, 141 s
    PASS  corners      11 of 11 items passed, 141 s
    PASS  slack        45 of 45 items passed, 142 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 289 s
    PASS  macros       15 of 15 items passed, 383 s
    PASS  power        19 of 19 items passed, 385 s
    PASS  routing      6 of 6 items passed, 397 s
    PASS  ir           2 of 2 items passed, 536 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  lvs          7 of 7 items passed, 685 s
    PASS  drc          3 of 3 items passed, 1436 s
    PASS  exceptions   3 of 3 items passed, 1820 s
    PASS  clocks       10 of 10 items passed, 1820 s
    PASS  constrained  19 of 19 items passed, 1830 s
    PASS  sdc          36 of 36 items passed, 1832 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL tdec_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The top fails only its two 'tool:' rows on the abutted lane pins
(``signoff/pending``), which the release bars do not let stand. Its whole
run with ``--record`` on the same layout read SIGNOFF OPEN on them alone,
27 passed.

1.4 Checks and hand-off
-----------------------

Every project check passed but the comparison of the partition's views with
flat timing, whose 15 rows are the classes listed in ``signoff/pending``:
the floorplan check of both levels, 16 lanes at SS and FF, flat timing in
func (setup +21.0 ps at SS, hold +36.3 / +11.1 ps) and in shift (hold
+36.3 / +6.1 ps, ``scan_clk`` insertion 677.6 / 429.8 ps), the scan enable
run, SLVT 0% at both levels, all 16 chains shifted, reset and the lane
buffers. The hand-off was written and read back in both modes at both
levels, with the partition pins timed in each.

2 Release 1.2
=============

2.1 Run
-------

Release 1.2 is commit ff5d986. The release run was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with ``build/``
linked to an empty cache folder and the layout thread count pinned at 8. It
built the base partition P5 and the base top R32, took the partition ECO
P5e from P5 with the patches applied to copies of the sources, and streamed
the top again with P5e's GDS. The DEF and netlist checksums of P5, P5e and
R32, the synthesized netlists of both levels and of the patched RTL, and
P5e's abstract and timing views equal those of the stage-by-stage runs. It
then ran the sign-off command under the release bars on the ECO partition
(tdec_port_eco) and on the top with P5e's views (tdec_top_eco), the
project's own checks and the hand-off, both from the ECO'd databases. It
took 79 minutes, from 04:33 to 05:52 UTC on 2026-12-23: about ten for
the layout stages of both levels, 20 for the partition's sign-off, 45 for
the top's and the rest for the checks and hand-off.

A first release run, at 98f0cb3 from 03:12 to 04:29 UTC the same day,
rebuilt the same layouts bit for bit and gave the same sign-off verdicts
and check lines as below, but stopped at the hand-off with ``FAIL
build/tdec_port_eco/eco.gds is older than build/tdec_port_eco/eco.odb``.
The hand-off held each GDS to its database, but the ECO partition's
database is read back from its DEF in a stage of its own, which ran beside
the stream, and ended six seconds after it. Commit d740d88 holds each GDS
to the DEF it is streamed from and the views to the database; a DEF
touched after its GDS still fails the check. Commit ff5d986 adds a retry of
the top's frozen table to its pending row (below). No layout, flow or
sign-off configuration changed between the two runs.

2.2 tdec_port_eco
-----------------

The ECO partition's verdict lines, with notes and the figures line left
out::

    signoff 1.6d: tdec_port_eco (block, asap7); logs in /var/cache/chixoy/rel12b/signoff/tdec_port_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  bench        17 of 17 items passed, 89 s
    PASS  crossings    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   13 of 13 items passed, 129 s
    PASS  slack        39 of 39 items passed, 133 s
    PASS  corners      11 of 11 items passed, 135 s
    PASS  frozen       5 of 5 items passed, 147 s
    PASS  equiv        5 of 5 items passed, 188 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  routing      6 of 6 items passed, 271 s
    PASS  mutants      2 of 2 items passed, 279 s
    PASS  drc          3 of 3 items passed, 427 s
    PASS  rtl          5 of 5 items passed, 585 s
    PASS  exceptions   3 of 3 items passed, 733 s
    PASS  constrained  19 of 19 items passed, 734 s
    PASS  clocks       16 of 16 items passed, 734 s
    PASS  sdc          22 of 22 items passed, 736 s
    PASS  power        5 of 5 items passed, 842 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tdec_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The ECO partition is signed off under the release bars, with its frozen
table (cells added, removed, resized and moved 0, against P5) and the
record of P5e's whole run.

2.3 tdec_top_eco
----------------

The top's verdict lines on P5e's views, with notes and the figures line
left out and long lines cut::

    signoff 1.6d: tdec_top_eco (block, asap7); logs in /var/cache/chixoy/rel12b/signoff/tdec_top_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    ERROR frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself [open: tool: the partition ECO leaves the top's database as it is, so files.def is the top'
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        31 of 31 items passed, 67 s
    PASS  crossings    6 of 6 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 112 s
    FAIL  parasitics   0 of 3 items passed, 150 s
            fail SS: 4256 of 51570 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[
            fail TT: 4256 of 51570 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[
            fail FF: 4256 of 51570 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[
    FAIL  electrical   12 of 13 items passed, 150 s
            fail port_buffers: 4240 ports meet logic with no buffer or pad between: lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws 
    PASS  corners      11 of 11 items passed, 150 s
    PASS  slack        45 of 45 items passed, 151 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  rtl          6 of 6 items passed, 188 s
    PASS  gatesim      24 of 24 items passed, 317 s
    PASS  routing      6 of 6 items passed, 440 s
    PASS  power        19 of 19 items passed, 446 s
    PASS  macros       15 of 15 items passed, 452 s
    PASS  ir           2 of 2 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  drc          3 of 3 items passed, 1647 s
    PASS  exceptions   3 of 3 items passed, 2656 s
    PASS  clocks       10 of 10 items passed, 2656 s
    PASS  constrained  19 of 19 items passed, 2665 s
    PASS  sdc          36 of 36 items passed, 2669 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        4 of 9 items passed, 0 s
            error cells_added: this run measured no figure cells_added; it has all_levels_cells, bench_blocks_per_cycle, bench_max_blocks_per_cycle, bench
            error cells_removed: this run measured no figure cells_removed; it has all_levels_cells, bench_blocks_per_cycle, bench_max_blocks_per_cycle, b
            error cells_resized: this run measured no figure cells_resized; it has all_levels_cells, bench_blocks_per_cycle, bench_max_blocks_per_cycle, b
            error cells_moved: this run measured no figure cells_moved; it has all_levels_cells, bench_blocks_per_cycle, bench_max_blocks_per_cycle, bench
            error nets_rerouted: this run measured no figure nets_rerouted; it has all_levels_cells, bench_blocks_per_cycle, bench_max_blocks_per_cycle, b
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL tdec_top_eco (not signed off): 27 passed; failed: frozen, parasitics, electrical, goals; not applicable: antenna, rebuilt, faults

The failing items are the 'tool:' rows alone, which the release bars do not
let stand: the lane pins that abut the partitions (parasitics and
electrical, as in releases 1.0 and 1.1) and the top's frozen table with its
five goals, which the frozen check refuses because the ECO leaves the top's
DEF as it is. Each was tried again in this run and the first, with the same
result. A start given as the top's database, in place of its DEF, was
tried once on the stage-by-stage build and was refused too: sign-off's
reader takes database schema 0.129, and the router writes 0.139. Every other
check passes, and the record agrees with R32e's whole run on the same
layout, which read SIGNOFF OPEN with 26 passed and these items open. The
figures line gives setup +27.9 ps (func, SS), hold +11.9 ps (shift, FF),
drop 1.79% and 429.43 mW.

2.4 Project checks and hand-off
-------------------------------

The project's checks and the hand-off ended as follows, with the chain,
lane, view-correlation class and slack lines left out::

    FLOORPLAN CHECK PASS
    FLOORPLAN CHECK PASS
    PASS  16 lanes measured at SS
    PASS  16 lanes measured at FF
    PASS  16 lanes at SS and FF
    note  6949 drivers without parasitics
    PASS  core_clk insertion SS        505.3 ps, limit 595 ps
    PASS  core_clk skew SS             80.2 ps over 65308 registers, limit 100 ps
    PASS  flat setup SS                WNS 21.0 ps, TNS 0.0 ps
    PASS  flat hold SS                 WNS 36.3 ps, TNS 0.0 ps
    PASS  all passed
    note  6949 drivers without parasitics
    PASS  core_clk insertion FF        329.0 ps, limit 595 ps
    PASS  core_clk skew FF             56.5 ps over 65308 registers, limit 100 ps
    note  flat setup FF WNS 222.0 ps, TNS 0.0 ps (not a target)
    PASS  flat hold FF                 WNS 11.1 ps, TNS 0.0 ps
    PASS  all passed
    PASS  SLVT share tdec_port         0.0% of 39332 cells, limit 25%
    PASS  all passed
    PASS  SLVT share tdec_top          0.0% of 40879 cells, limit 25%
    PASS  all passed
    PASS  2 chains traced in tdec_port, 11106 flops
    PASS  16 chains traced in tdec_top, 95146 flops
    PASS  2 chains shifted
    PASS  16 chains shifted
    PASS  204 cycles sampled from the end of reset, 0 with an unknown control output, reply of 2 words
    PASS  4262 top lane nets, 532 partition lane pins, 0 faults
    worst SS func  +178.6 ps, reset setup at u_port0/lane_rst_n[0], 0 pin checks untimed in the view
    worst SS shift no pin timed in both, 21568 pin checks untimed in the view
    worst FF func  +102.8 ps, reset setup at u_port3/rst_n, 0 pin checks untimed in the view
    worst FF shift no pin timed in both, 21568 pin checks untimed in the view
    FAIL  40 failed
    PASS  tdec_port netlist and parasitics written to build/handoff/tdec_port
    note  28 M7 reserve stripes left open in the abstract
    PASS  tdec_top netlist and parasitics written to build/handoff/tdec_top
    note  846 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_port func core_clk at u_pipe.s4_pair[196]$_DFF_P_/CLK, 0.1 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_port/tdec_port_func.sdc written
    note  846 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_port shift scan_clk at u_pipe.s1_pair[88]$_DFF_P_/CLK, 10.1 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_port/tdec_port_shift.sdc written
    note  181 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_top func core_clk at g_spine[1].u_spine.cnt_chan[0]$_SDFF_PP0_/CLK, 0.5 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_top/tdec_top_func.sdc written
    note  181 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_top shift scan_clk at g_spine[1].u_spine.cnt_chan[0]$_SDFF_PP0_/CLK, 0.5 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_top/tdec_top_shift.sdc written
    note  846 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_port func read back from build/handoff/tdec_port
    note  846 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_port shift read back from build/handoff/tdec_port
    note  181 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_top func read back from build/handoff/tdec_top
    note  181 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_top shift read back from build/handoff/tdec_top

Every project check passes but the comparison of the partition's views
with flat timing, which fails 40 of its items (a class of pin at a corner,
in a mode, for setup or hold), each class listed in ``signoff/pending``
with its figure and cause (record
"Partition views against flat timing"): in func, map_ready hold up to
16.0 ps and map_data setup 15.6 ps kinder at FF, scan_out setup 15.4 ps at
FF, lane hold 9.5 ps at SS and 5.2 ps at FF, pcfg_ready hold 5.7 ps at SS,
and the reset checks up to 178.6 ps at SS and 102.8 ps at FF; in shift, no
partition pin is timed through the views. The hand-off read both levels
back in both modes.

``make signoff`` ended with a non-zero status, from the top's sign-off
under the release bars and the view comparison.

3 Release 1.1
=============

3.1 Run
-------

Release 1.1 is commit da9f613. The release run was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with ``build/``
linked to an empty cache folder and the layout thread count pinned at 8. It
rebuilt the partition's layout P4 and the top's layout R31 bit for bit (the
DEF and netlist checksums of both levels equal those of the stage-by-stage
runs), ran the sign-off command under the release bars at each level, then
the project's own checks and the hand-off. It took 80 minutes, from 16:56
to 18:15 UTC on 2026-12-22.

3.2 tdec_port
-------------

The partition's verdict lines, with the figures line shortened and notes
left out::

    signoff 1.6d: tdec_port (block, asap7)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  crossings    7 of 7 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 176 s
    PASS  slack        39 of 39 items passed, 183 s
    PASS  corners      11 of 11 items passed, 183 s
    PASS  equiv        5 of 5 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  routing      6 of 6 items passed, 294 s
    PASS  rtl          5 of 5 items passed, 649 s
    PASS  drc          3 of 3 items passed, 713 s
    PASS  exceptions   3 of 3 items passed, 771 s
    PASS  clocks       16 of 16 items passed, 772 s
    PASS  constrained  19 of 19 items passed, 772 s
    PASS  sdc          22 of 22 items passed, 774 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  power        5 of 5 items passed, 943 s
    PASS  ir           2 of 2 items passed, 1011 s
    PASS  gatesim      22 of 22 items passed, 1120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_blocks_per_cycle=16 synth_cells=33036 die_area_um2=13277 cell_area_um2=6949.5 power_mw=31.418 setup_slack_ns=0.037303 hold_slack_ns=0.005216
    SIGNOFF PASS tdec_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

3.3 tdec_top
------------

The top's verdict lines, with the figures line shortened, notes left out
and long lines cut::

    signoff 1.6d: tdec_top (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        30 of 30 items passed, 84 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  crossings    6 of 6 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  rtl          6 of 6 items passed, 158 s
    PASS  placement    4 of 4 items passed, 162 s
    FAIL  parasitics   0 of 3 items passed, 167 s
            fail SS: 4256 of 51603 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4251 more [open: tool: the 4,256 lane nets abut their partition pins with no to...
            fail TT: 4256 of 51603 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4251 more [open: tool: the 4,256 lane nets abut their partition pins with no to...
            fail FF: 4256 of 51603 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4251 more [open: tool: the 4,256 lane nets abut their partition pins with no to...
    FAIL  electrical   12 of 13 items passed, 169 s
            fail port_buffers: 4240 ports meet logic with no buffer or pad between: lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4235 more [open: tool: the top reads each partition as a timing view, so it cannot see the po...
    PASS  slack        45 of 45 items passed, 169 s
    PASS  corners      11 of 11 items passed, 170 s
    PASS  grid         7 of 7 items passed, 209 s
    PASS  gatesim      22 of 22 items passed, 328 s
    PASS  routing      6 of 6 items passed, 474 s
    PASS  macros       15 of 15 items passed, 476 s
    PASS  power        19 of 19 items passed, 477 s
    PASS  ir           2 of 2 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 790 s
    PASS  lvs          7 of 7 items passed, 803 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  exceptions   3 of 3 items passed, 2387 s
    PASS  clocks       10 of 10 items passed, 2388 s
    PASS  constrained  19 of 19 items passed, 2393 s
    PASS  sdc          36 of 36 items passed, 2398 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_blocks_per_cycle=16 synth_cells=23273 die_area_um2=1.4393e+05 cell_area_um2=5469.1 power_mw=433.97 setup_slack_ns=0.02779 hold_slack_ns=0.009007
    SIGNOFF FAIL tdec_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The two failing items are the 'tool:' rows on the lane pins that abut the
partitions, which the release bars do not let stand. Every other check
passes, and the record agrees with R31's whole run, which read SIGNOFF OPEN
with 27 checks passed and those two open.

3.4 Project checks and hand-off
-------------------------------

The project's checks and the hand-off ended as follows (chain lines left
out)::

    FLOORPLAN CHECK PASS
    FLOORPLAN CHECK PASS
    PASS  lanes A and B measured at SS
    PASS  16 lanes measured at SS
    PASS  lanes A and B measured at FF
    PASS  16 lanes measured at FF
    PASS  16 lanes at SS and FF
    note  5920 drivers without parasitics
    PASS  core_clk insertion SS        525.2 ps, limit 595 ps
    PASS  core_clk skew SS             86.5 ps over 65172 registers, limit 100 ps
    PASS  flat setup SS                WNS 31.0 ps, TNS 0.0 ps
    PASS  flat hold SS                 WNS 33.3 ps, TNS 0.0 ps
    PASS  all passed
    note  5920 drivers without parasitics
    PASS  core_clk insertion FF        332.8 ps, limit 595 ps
    PASS  core_clk skew FF             68.4 ps over 65172 registers, limit 100 ps
    note  flat setup FF WNS 220.5 ps, TNS 0.0 ps (not a target)
    PASS  flat hold FF                 WNS 8.0 ps, TNS 0.0 ps
    PASS  all passed
    PASS  SLVT share tdec_port         0.0% of 39378 cells, limit 25%
    PASS  all passed
    PASS  SLVT share tdec_top          0.0% of 40745 cells, limit 25%
    PASS  all passed
    PASS  2 chains traced in tdec_port, 11091 flops
    PASS  16 chains traced in tdec_top, 95010 flops
    PASS  2 chains shifted
    PASS  16 chains shifted
    PASS  204 cycles sampled from the end of reset, 0 with an unknown control output, reply of 2 words
    PASS  4262 top lane nets, 532 partition lane pins, 0 faults
    PASS  tdec_port netlist and parasitics written to build/handoff/tdec_port
    note  28 M7 reserve stripes left open in the abstract
    PASS  tdec_top netlist and parasitics written to build/handoff/tdec_top
    note  738 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_port func core_clk at u_pipe.u_ctx_fetch.hold_count[2]$_SDFF_PP0_/CLK, 0.0 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_port/tdec_port_func.sdc written
    note  738 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_port shift scan_clk at u_pipe.u_settings.pattern[86]$_SDFFE_PP1P_/CLK, 6.0 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_port/tdec_port_shift.sdc written
    note  16 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_top func core_clk at u_settings.pcfg_wr_data[1]$_SDFF_PP0_/CLK, 0.7 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_top/tdec_top_func.sdc written
    note  16 drivers without parasitics, tie cells and unused outputs among them
    note  tdec_top shift scan_clk at u_settings.pcfg_wr_data[1]$_SDFF_PP0_/CLK, 0.7 ps from the mean register arrival at worst
    PASS  build/handoff/tdec_top/tdec_top_shift.sdc written
    note  738 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_port func read back from build/handoff/tdec_port
    note  738 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_port shift read back from build/handoff/tdec_port
    note  16 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_top func read back from build/handoff/tdec_top
    note  16 drivers without parasitics, tie cells and unused outputs among them
    PASS  tdec_top shift read back from build/handoff/tdec_top

``make signoff`` ended with a non-zero status, from the top's sign-off under
the release bars alone.

4 Release 1.0
=============

4.1 Run
-------

Release 1.0 is commit ba1fb98. The release run was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with ``build/``
linked to an empty cache folder and the layout thread count pinned at 8. It
rebuilt the partition's layout P4 and the top's layout R27 bit for bit (their
DEF and netlist checksums equal those of the stage-by-stage runs), ran the
sign-off command under the release bars at each level, then the project's own
checks and the hand-off.

4.2 tdec_port
-------------

The partition's verdict lines, with the figures line shortened::

    signoff 1.6d: tdec_port (block, asap7)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  crossings    7 of 7 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 148 s
    PASS  corners      11 of 11 items passed, 151 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  equiv        5 of 5 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  routing      6 of 6 items passed, 375 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  rtl          5 of 5 items passed, 521 s
    PASS  exceptions   3 of 3 items passed, 1054 s
    PASS  constrained  19 of 19 items passed, 1054 s
    PASS  clocks       16 of 16 items passed, 1055 s
    PASS  sdc          22 of 22 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  power        5 of 5 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  gatesim      22 of 22 items passed, 1481 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_blocks_per_cycle=16 synth_cells=33036 die_area_um2=13277 cell_area_um2=6949.5 power_mw=31.418 setup_slack_ns=0.037303 hold_slack_ns=0.005216
    SIGNOFF PASS tdec_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

4.3 tdec_top
------------

The top's verdict lines, with the figures line shortened::

    signoff 1.6d: tdec_top (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        30 of 30 items passed, 84 s
    PASS  crossings    6 of 6 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 129 s
    FAIL  parasitics   0 of 3 items passed, 207 s
            fail SS: 4256 of 66114 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4251 more [open: tool: ...]
            fail TT: 4256 of 66114 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4251 more [open: tool: ...]
            fail FF: 4256 of 66114 loaded nets have no or partial parasitics (unrouted or open?): lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4251 more [open: tool: ...]
    FAIL  electrical   12 of 13 items passed, 238 s
            fail port_buffers: 4240 ports meet logic with no buffer or pad between: lane0_chan[0], lane0_chan[1], lane0_chan[2], lane0_chan[3], lane0_cws and 4235 more [open: tool: ...]
    PASS  corners      11 of 11 items passed, 238 s
    PASS  slack        45 of 45 items passed, 238 s
    PASS  placement    4 of 4 items passed, 242 s
    PASS  rtl          6 of 6 items passed, 246 s
    PASS  grid         7 of 7 items passed, 248 s
    PASS  gatesim      22 of 22 items passed, 365 s
    PASS  power        19 of 19 items passed, 563 s
    PASS  macros       15 of 15 items passed, 573 s
    PASS  routing      6 of 6 items passed, 680 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  lvs          7 of 7 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 2341 s
    PASS  exceptions   3 of 3 items passed, 4455 s
    PASS  clocks       10 of 10 items passed, 4455 s
    PASS  constrained  19 of 19 items passed, 4461 s
    PASS  sdc          36 of 36 items passed, 4465 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_blocks_per_cycle=16 synth_cells=22812 die_area_um2=1.4393e+05 cell_area_um2=6464.5 power_mw=436.22 setup_slack_ns=0.032878 hold_slack_ns=0.007099
    SIGNOFF FAIL tdec_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The two failing items are the 'tool:' rows on the lane pins that abut the
partitions, which the release bars do not let stand. Every other check
passes, and the record agrees with R27's whole run, which read SIGNOFF OPEN
with 27 checks passed and those two open.

4.4 Project checks and hand-off
-------------------------------

The project's checks and the hand-off ended as follows (chain lines left
out)::

    FLOORPLAN CHECK PASS
    FLOORPLAN CHECK PASS
    PASS  16 lanes measured at SS
    PASS  16 lanes measured at FF
    PASS  16 lanes at SS and FF
    PASS  core_clk insertion SS        495.2 ps, limit 595 ps
    PASS  core_clk skew SS             76.2 ps over 65172 registers, limit 100 ps
    PASS  flat setup SS                WNS 1.0 ps, TNS 0.0 ps
    PASS  flat hold SS                 WNS 33.3 ps, TNS 0.0 ps
    PASS  all passed
    PASS  core_clk insertion FF        315.8 ps, limit 595 ps
    PASS  core_clk skew FF             59.3 ps over 65172 registers, limit 100 ps
    PASS  flat hold FF                 WNS 9.7 ps, TNS 0.0 ps
    PASS  all passed
    PASS  SLVT share tdec_port         0.0% of 39378 cells, limit 25%
    PASS  all passed
    PASS  SLVT share tdec_top          0.0% of 55254 cells, limit 25%
    PASS  all passed
    PASS  2 chains traced in tdec_port, 11091 flops
    PASS  16 chains traced in tdec_top, 95010 flops
    PASS  2 chains shifted
    PASS  16 chains shifted
    PASS  204 cycles sampled from the end of reset, 0 with an unknown control output, reply of 2 words
    PASS  4262 top lane nets, 532 partition lane pins, 0 faults
    PASS  tdec_port netlist and parasitics written to build/handoff/tdec_port
    PASS  tdec_top netlist and parasitics written to build/handoff/tdec_top
    PASS  build/handoff/tdec_port/tdec_port_func.sdc written
    PASS  build/handoff/tdec_port/tdec_port_shift.sdc written
    PASS  build/handoff/tdec_top/tdec_top_func.sdc written
    PASS  build/handoff/tdec_top/tdec_top_shift.sdc written
    PASS  tdec_port func read back from build/handoff/tdec_port
    PASS  tdec_port shift read back from build/handoff/tdec_port
    PASS  tdec_top func read back from build/handoff/tdec_top
    PASS  tdec_top shift read back from build/handoff/tdec_top

``make signoff`` ended with a non-zero status, from the top's sign-off under
the release bars alone.
