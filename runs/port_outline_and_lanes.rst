.. ============================================================================
.. port_outline_and_lanes.rst : partition run P4, outline and lane trees
.. ============================================================================

=========================================
Partition: outline, lane trees and hold
=========================================

1 Cause
=======

The locked limits gained a goal of 1.98 to 2.02 for the block's height over
width and a ceiling of 144,000 um2 for its area, and the partition's share of
the static drop fell to 1%. P3 was 238.6 by 56.4 um, which made the block
2.09 times as tall as wide, because the outline equation still took the
planned strip of 24 um and not the 38.8 um that the upright counter macros
need. P3 also filled 55.1% of its core against 54%, and passed shift hold at
FF by only 0.07 ps at sign-off.

The excess area was lane hold padding. Rebuilt at the tree stage from P3's
scripts, each lane FIFO's storage spread from 18 to 128 um east of its
capture column, pulled toward the core-side readers, and the lane trees had
to reach 1,872 sinks over that width::

    lane_fclk0  func_slow  264 capture  166.2  166.6  167.5
    lane_fclk1  func_slow  264 capture  190.0  191.5  192.6
    lane_fclk1  func_fast  264 capture  114.0  115.3  116.4
    lane hold cells 1911 area 183.9

The hold floor on a lane input follows the FF insertion, so each input
carried three or four HB4 cells. The clock path of every tree also began with
a root buffer that the tree builder put between the pin and the root mux.

2 Fix
=====

The partition height now follows from the frozen outline at 2:1 with the
strip as built, and the core holds the expected final area at 54%. The
spine takes the rest of the outline's width (26.8 um). Each lane's FIFO
storage and its read multiplexers stand in a fence right behind the capture
column, and the root buffers ahead of the three clock muxes are taken out
after the tree. Hold is repaired once more on extracted wires after detailed
routing, in both modes at SS and FF, with a margin of 10 ps.

A first fence around the storage alone left its multiplexers outside, so six
wires a bit crossed the fence edge and global routing ended 239,000 tracks
over. With the multiplexers inside, the route was clean.

3 Result
========

The figures are listed in the following table, from the flow's own reports
on extracted wires. The first column is P3's scripts rebuilt to the tree
stage in this session, since P3's database was not kept.

=====================================  ================  ================
Figure                                 P3 scripts, tree  P4, final
=====================================  ================  ================
partition outline (um)                 238.572 x 56.430  241.056 x 55.080
core area (um2)                        13,145            12,959
lane_fclk0 / 1 capture insertion, SS   166.6 / 191.5     145.4 / 146.9
lane_fclk0 / 1 capture insertion, FF   100.6 / 115.3     82.5 / 84.3
core_clk insertion, SS (mean)          282.8             214.0
lane hold cells (area)                 1,911 (183.9)     1,021 (86.2)
all hold cells (area)                  2,938 (260.9)     1,964 (144.2)
placed area, taps included (um2)       7,150 (tree)      6,988
utilization                            54.4% (tree)      53.9%
setup WNS, func SS (ps)                +25.7 (tree)      +40.2
hold WNS, func and shift FF (ps)       +6.5 (tree)       +10.3
router markers                         n/a               0
=====================================  ================  ================

4 Sign-off
==========

The whole sign-off of P4 with ``--record`` passed, at the flow of commit
100dd69::

    PASS  slack        39 of 39 items passed, 208 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  ir           2 of 2 items passed, 1756 s
    PASS  mutants      2 of 2 items passed, 2377 s
    figures: die_area_um2=13277 core_area_um2=12959 cell_area_um2=6949.5
             power_mw=31.418 setup_slack_ns=0.037303 hold_slack_ns=0.005216
    SIGNOFF PASS tdec_port: 26 passed; not applicable: frozen, macros, antenna,
             rebuilt, levels, goals, faults, record

The least hold slack is the removal of ``rst_n`` at the core reset
synchronizer in shift mode at FF, +5.2 ps, against the +10.3 ps that the
flow's own extraction gave. The static drop was within the partition's 1%.
