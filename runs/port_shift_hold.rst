.. ============================================================================
.. port_shift_hold.rst : partition runs P1 to P3, shift hold and trees
.. ============================================================================

=====================================
Partition: shift hold and clock trees
=====================================

1 Cause
=======

The first complete layout (P1) repaired setup and hold in the functional mode
only. Sign-off timed scan shift as well and failed it::

    fail hold/shift/SS: -0.069686 ns, u_front.gen_lane[0].u_fifo.drop_code[1]/QN
         to u_front.gen_lane[0].u_fifo.u_drop_sync.sync_stage1[1]/D; 331 of 22207 endpoints miss
    fail removal/shift/SS: -0.024573 ns, rst_n to u_core_reset.sync_stage1/RESETN

In shift every tree runs on scan_clk, so the lane-to-core transfers, which
the functional constraints bound by a maximum delay with no hold check, are
timed for hold between a lane tree (about 190 ps at SS) and the later core
tree (about 300 ps). The global route also ended 160 tracks over on 153 gcell
edges at the east side of the two capture columns, where the lane hold cells
had been placed outside the column.

2 Fix
=====

P2 loads both modes at SS and FF as four scenes in every repair stage, moves
the delay cells of each lane input onto its capture flop after each hold
repair, and orders each chain segment again leaf by leaf after the tree, so
that neighbours in a chain share their clock up to the leaf buffer. P3 builds
the trees from LVT buffers, which took about 30 ps off every tree, and routes
with a reservation of 0.20.

3 Result
========

The figures before and after are listed in the following table.

================================  ======  =======  ===========
Figure                            P1      P2       P3
================================  ======  =======  ===========
hold cells after the tree         5,402   3,840    about 3,100
global route overflow (tracks)    160     1        0
shift hold at FF (ps)             -41.6   +5.3     +6.0
setup WNS, func SS (ps)           +26.0   +20.6    +23.8
core_clk insertion, SS (ps)       n/a     316      268
lane_fclk0 / 1 insertion, SS      n/a     202/217  158/178
================================  ======  =======  ===========

The whole sign-off of P3 passed 25 checks, slack, clocks, routing, drc, lvs,
equiv, rtl, gatesim, mutants and ir among them::

    PASS  slack        39 of 39 items passed, 335 s
    PASS  drc          3 of 3 items passed, 1889 s
    FAIL  structure    3 of 6 items passed, 73 s
    figures: cell_area_um2=7206.5 setup_slack_ns=0.020079 hold_slack_ns=6.9e-05
             utilisation_pct=55.12 ir_drop_pct=0.4059 power_mw=27.57
    SIGNOFF FAIL tdec_port (not signed off): 25 passed; failed: structure, record

Structure failed on the four lockup latches and the spare field of the
context word, which the configuration listed under its allowances only after
the run had started; run alone on the same layout it passed 7 of 7. Record
fails until a whole run writes the figures with --record.

4 Open and unchecked
====================

Shift hold at FF passes sign-off by 0.07 ps on ctx_rd_data into the context
hold registers, against +6.0 ps in the flow, because sign-off takes the shift
port budget from a lockup latch. The core tree stays about 20 ps above its
planned 250 ps. Utilization is 55.1% against 54%, mostly from the lane hold
padding. Moving the capture flops' leaf buffers one level up was tried at the
tree stage, gained 33 ps on lane A only and saved no hold cells, so it was
dropped.
