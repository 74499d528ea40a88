.. ============================================================================
.. top_signoff_and_flat.rst : top ECO, whole sign-off and flat checks
.. ============================================================================

==========================================
Top: ECO, whole sign-off and flat timing
==========================================

1 ECO on the routed top
=======================

The whole sign-off of R16 failed shift timing, because the top had repaired
hold in the functional mode only, and one port buffer::

    fail removal/shift/FF: -0.00645 ns, rst_n to u_reset_sync.sync_stage1/RESETN
    fail hold/shift/FF: -0.000251 ns, cfg_in_data[20] to u_cfg_decoder.u_in.spare_q[20]/D
    fail port_buffers: 4241 ports meet logic with no buffer or pad between: cfg_out_ready, ...

The ECO stage (make top-eco) loads both modes at SS and FF, puts the port
buffer back on cfg_out_ready, repairs hold with a 10 ps margin (103 cells),
legalizes only the new cells and routes the 224 touched nets again. The
figures before and after are listed in the following table, in ns.

==========================  ===========  ========
Item                        R16          ECO
==========================  ===========  ========
removal, shift, FF          -0.00645     +0.0290
hold, shift, FF             -0.00025     +0.0147
setup, func, SS             +0.0189      +0.0185
hold, func, FF              +0.0147      +0.0147
router markers              0            0
==========================  ===========  ========

2 Whole sign-off of the ECO layout
==================================

The whole run on the ECO layout passed 25 checks, drc, lvs, slack, clocks,
equiv, rtl and gatesim among them, and ended::

    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   12 of 13 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.4814 % (at most 1), 38.4 mV at g_spine[6].u_spine.u_ram_lo.u_macro
            fail drop/VSS: 5.2334 % (at most 1), 36.6 mV at g_spine[2].u_spine.u_ram_lo.u_macro
    OPEN  levels       0 of 1 items passed
    ERROR record       0 of 1 items passed
    figures: die_area_um2=1.4394e+05 power_mw=405.3 setup_slack_ns=0.018522 hold_slack_ns=0.014715
    SIGNOFF FAIL tdec_top (not signed off): 25 passed; failed: ir, record; open: parasitics, electrical, levels

The pending list was read when the run began, before the ir and record rows
were added, so those two show as failures. Levels waits for a whole run of
the partition on its allowances, and record for a run with --record.
The two open items are the abutted lane pins, which the top reads through the
partition's view. The drop sits at the lower 32x46 register file of every
port, whose supply pins reach the grid at one node, because the grid
generator removed the M4 to M5 vias over it (PDN-0195 in the floorplan log).
The worst partition supply pin also sits at 1.24%, so the top's straps over
the column are too sparse for the 1% share as well. Both need a change of
the top's grid and a new layout, which this pass did not make.

3 Flat timing
=============

Flat timing reads the top's netlist with each partition's netlist and
parasitics. It passes hold and skew and fails setup and insertion at SS::

    core_clk top          6284 registers  insertion  564.7 to  611.0 ps
    core_clk partitions  58888 registers  insertion  608.5 to  634.4 ps
    FAIL  core_clk insertion SS        634.4 ps, limit 595 ps
    PASS  core_clk skew SS             69.7 ps over 65172 registers, limit 100 ps
    FAIL  flat setup SS                WNS -33.7 ps, TNS -1096.1 ps

The worst path runs from map5_ready through three hold cells that the top
added against the partition's view, into the partition's keep and tag
register, whose clock arrives 75 ps before the mean arrival that the 420 ps
budget counts from. Each level passes alone, so only the flat view shows it.
The insertion is taken from latest arrivals with the 5% late derate, about 30
ps above the flow's figure.
