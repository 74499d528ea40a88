.. ============================================================================
.. port_eco_marker_spacing.rst : partition ECO P5e, marker wrap on spares
.. ============================================================================

==========================================
Partition: marker wrap as a metal-only ECO
==========================================

1 Change
========

Release 1.2 makes fix R3-4 of the design review as a metal-only ECO of the
final partition P5. Block A of the marker lock wrapped its count only where
it equalled ``spacing_last``, so a count that a shorter spacing left beyond
the last position ran on to 2^18 (interface, section 11.5). The patch in
``eco/`` changes the predicate::

    -  assign wrap_a     = count == spacing_last;
    +  assign wrap_a     = count >= spacing_last;

P5 carries 190 spare cells in five groups. The lock's group stands beside the
count compare and holds 87 LVT cells. Synthesis keeps the lock's inputs
``u_pipe.u_lock.count[17:0]`` and ``u_pipe.u_lock.spacing_last[17:0]`` and
its predicate ``u_pipe.u_lock.wrap_a`` by name as access nets.

The ECO synthesizes the new predicate alone onto the kinds of the lock's
group, places each of its cells on the nearest free spare of its kind, and
moves the one load of ``wrap_a`` (``remap5237``, AND2x2) to the cone's
output. The old compare stays in place and drives nothing. Every other net is
held as special wiring while the changed nets are routed, and their new
wiring is spliced into P5's DEF, so that no other wire moves.

2 Attempts
==========

The cone was built four ways, with the results listed in the following
table. Slack is the router's, on extracted wires at SS in the functional
mode, through the predicate, against +80.5 ps on P5 and +65.3 ps on the
draft of P5 that came first.

=======  ======================================  =====  ========  ===========================
Attempt  Cone                                    Cells  Estimate  Result
=======  ======================================  =====  ========  ===========================
1        for delay, period 150 ps                55     91 ps     stopped, kinds missing
2        period 600 ps                           53     172 ps    -25.5 ps (draft +4.3 ps)
3        as 1, short kinds from other groups     55     91 ps     draft -119.5 ps
4        against the inputs' arrival times       54     131 ps    +26.2 ps (draft +49.7 ps)
=======  ======================================  =====  ========  ===========================

The first cone needed more cells of three kinds than the group holds, and the
ECO stage stopped before any change::

    eco: spares missing: OAI22x1_ASAP7_75t_L needs 10, has 9;
         NAND2x1_ASAP7_75t_L needs 4, has 3; AOI22x1_ASAP7_75t_L needs 7, has 5

The group was sized from the compare built for area (191 ps, 51 cells).
Builds at periods from 350 to 700 ps, and at 150 to 400 ps with AOI22, NAND2
or NOR2 barred, were each short of one or more kinds, except those at 500,
550 and 600 ps, of which 600 ps is the fastest. On the draft it met by
4.3 ps. On P5 the predicate's one load feeds a longer chain of the context
write-back mux, and its falling edge missed by 25.5 ps.

The third attempt, on the draft, took the four missing cells from the RVT
spares of the deltas and settings groups, 13 and 35 um away. The path then
ran through both of them, with slews of 224 and 147 ps::

    1   14.1  224.0  130.0  695.5 ^ spare_deltas_20/Y (AOI22x1_ASAP7_75t_R)
    1    9.8  146.6  113.5  809.0 v spare_settings_21/Y (OAI22x1_ASAP7_75t_R)

The fourth cone is built against constraints that the ECO writes from the
start layout: each input arrives as its access net does (``count`` at 424 to
455 ps, ``spacing_last`` at 506 to 552 ps, late because of the profile
select), and the output is required where the old predicate was (758.6 ps,
falling). The late ``spacing_last`` bits then get the short paths. Synthesis
knows the kinds but not their counts, so a cone that needs more cells of a
kind than the group holds is refused and the next seed is drawn. On P5 the
first seed fits.

3 Spares used
=============

The 54 cells of the cone are placed on the lock group's spares listed in the
following table, all between x 211.5 and 215.6 um and y 14.6 and 18.4 um.
The group keeps 33 cells free (10 INVx1, 1 NAND2x1, 1 NOR2x1, 4 AOI21x1, 4
OAI21x1, 1 AOI22x1, 1 OAI22x1, 3 AO22x1, 2 XOR2x1, 2 XNOR2x1, 2 BUFx2 and
the 2 scan flops).

=========  =====  ===================================  ============  ===========
Kind, LVT  Cells  Spares ``spare_lock_N``, N           x (um)        y (um)
=========  =====  ===================================  ============  ===========
INVx1      25     6 to 15, 20 to 34                    211.8-215.6   14.58-15.93
NAND2x1    2      35, 36                               213.8-214.2   15.66
NOR2x1     2      39, 40                               211.6-212.3   16.20
AOI21x1    4      42, 43, 47, 48                       212.4-214.1   15.93-16.47
OAI21x1    3      49, 52, 55                           211.9-213.9   16.20-16.47
AOI22x1    4      57 to 60                             211.6-215.2   16.20-17.01
OAI22x1    8      61 to 66, 68, 69                     211.6-214.9   17.01-17.55
AO22x1     6      70, 72 to 75, 78                     211.5-215.3   17.55-18.36
=========  =====  ===================================  ============  ===========

The picture below shows the cells from x 208.7 to 217.8 um and y 12.6 to
20.6 um with the changed nets alone (``make port-eco-image``).

.. image:: tdec_port_eco.png
   :width: 400
   :alt: the lock's spare group with the cone's wiring and the access nets

4 Timing
========

The worst paths through each group of access nets and through the predicate
are listed in the following table, on the router's extraction, before the
ECO (P5) and after it (P5e). Setup is at SS and hold at FF. The shift mode
times these paths against the 10 ns scan clock.

===============  ================  ==============  ==============
Nets             Check             P5 (ps)         P5e (ps)
===============  ================  ==============  ==============
count            setup, func       +75.1           +67.9
count            setup, shift      +9,134.1        +9,126.9
count            hold, func        +80.0           +82.8
count            hold, shift       +80.0           +82.8
spacing_last     setup, func       +70.4           +26.2
spacing_last     setup, shift      +9,129.4        +9,085.2
spacing_last     hold, func        +120.9          +126.9
spacing_last     hold, shift       +120.9          +126.9
wrap_a           setup, func       +80.5           +26.2
wrap_a           setup, shift      +9,139.5        +9,085.2
wrap_a           hold, func        +141.3          +140.4
wrap_a           hold, shift       +141.3          +140.4
===============  ================  ==============  ==============

The predicate's worst path runs from a context register through the profile
select to ``spacing_last[4]``, through eight cells of the cone and on through
the write-back mux to ``live_data[13]``. The cone's four new loads on
``spacing_last[4]`` slow its inverter to a 95 ps slew::

     4    7.4   94.6   49.8  557.9 ^ _50401_/Y (INVx1_ASAP7_75t_L)
     2    2.3   36.3   55.0  612.9 ^ spare_lock_73/Y (AO22x1_ASAP7_75t_L)
     ...
     1    1.7   21.3   16.1  730.1 v spare_lock_36/Y (NAND2x1_ASAP7_75t_L)
     3    2.0   15.6   30.6  760.8 v remap5237/Y (AND2x2_ASAP7_75t_L)
                           1080.1   data arrival time
                           1106.3   data required time
                             26.2   slack (MET)

Sign-off's slack check on P5 and on P5e gave the figures in the following
table.

==============================================  ============  ============
Figure                                          P5 (ps)       P5e (ps)
==============================================  ============  ============
setup, func SS, worst                           +34.3         +36.4
setup, ``hold[0][83]`` to ``live_data[13]``     +115.6        +44.4
setup, ``hold[0][83]`` to ``live_data[75]``     +89.6         +67.0
hold, func SS and FF                            +36.3, +11.1  +36.3, +11.1
hold, shift FF                                  +6.1          +6.1
==============================================  ============  ============

The worst setup path is ``ctx_rd_data[55]`` into the context hold registers
on both layouts.

5 Frozen figures
================

The frozen check against P5's DEF kept base layers, pins, pin order, outline
and the clock tree unchanged, and gave the figures in the following table.

==============  =====  ======================================================
Figure          P5e    Goal
==============  =====  ======================================================
cells_added     0      0
cells_removed   0      0
cells_resized   0      0
cells_moved     0      0
nets_rerouted   113    at most 113: 36 access nets, 54 cone nets, wrap_a and
                       22 tie nets
==============  =====  ======================================================

The router left no marker, and its checker on the whole ECO layout found no
violation, no antenna fault and no open or dead end.

6 Sign-off
==========

The whole sign-off of P5e with ``--record``, with the verification branch's
bench and model patches, passed every check (figures from its report)::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
             nets_rerouted=113 cell_area_um2=6973.1 power_mw=30.81
             ir_drop_pct=0.408 setup_slack_ns=0.036373 hold_slack_ns=0.006137
    SIGNOFF PASS tdec_port_eco: 28 passed; not applicable: macros, antenna,
             rebuilt, levels, faults, record

Equiv proved 688 outputs and 11,112 registers of the ECO's netlist equal to
the patched RTL's synthesis, with ``scan_en`` held at 0. The frozen check,
the layout checks (placement, grid, routing, lvs, drc) and slack, electrical
and goals had passed on the same layout in runs of their own.

An earlier whole run without ``--record``, on the draft's ECO with the second
cone, passed the same 28 checks and failed record alone, since
``runs/signoff.csv`` had no row for the ECO then::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tdec_port_eco: run once
            with --record, and commit it

7 Open and unchecked
====================

The top's configuration on the ECO partition names the top's final DEF as
both its layout and its frozen start, since the ECO leaves the top's database
as it is. The frozen check refuses a start that equals the layout byte for
byte, and stands in the pending list as a tool row. The top's run was not
made here.
