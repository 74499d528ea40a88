.. ============================================================================
.. top_spares.rst : top runs R32a to R32, spare cells in the base layout
.. ============================================================================

===================================
Top: spare cells in the base layout
===================================

1 Plan
======

Release 1.2 adds spare cells to the base layers of both levels, so that a
later functional fix can be made in metal alone. The top's plan is in the
specification, section 8.5: twelve groups of 186 cells, one at the
configuration decoder, one at the settings, one at the channel map of each
spine port, one at the status counters and one at the counter sweep, each
sized from the cone of the fix that its region is most likely to need. The
groups are inserted in the place stage right after global placement, one
``insert_spares`` call each, at the mean location of their anchor registers.
The spare flops are made scan flops and stitched into the top's chains.

R32 is the top built on the final partition P5 with the flow of commit
5c87509, whose partition views are timed on sign-off's own extraction
(record "Partition views against flat timing"). R32a and R32b were trials on
P4, R32c on a draft of P5, and R32d and R32p on the final P5 with views timed
on the router's extraction; R32p also padded the partition-launched ends to
22 ps (section 6), which R32 does not need. R32a to R32p placed the spares
with an earlier form of ``insert_spares`` (12 pins to a tie cell, the cells
in a square), R32 with the one that the partition uses (8 pins to a tie, the
cells in short rows).

2 Insertion
===========

``insert_spares`` failed twice before it placed a group on the top, and
both faults were mended in ``flow/common.tcl``:

* The kit marks a flop's CLK pin USE CLOCK, and the loop over the inputs
  kept only SIGNAL pins, so the spare flops were left with no clock. Every
  input signal pin is taken now, and a flop's CLK goes to the clock net.
* Each tie net was made dont_touch as soon as it was created, and the
  database then refused the second pin of the group on it. The tie nets are
  held dont_touch once every pin is on them.

The spare flops are inserted as DFFHQNx1 and become SDFHx1 in the stitch
stage, where they stand, with the test enable of the nearest scan flop, and
the chains take them with the other 6,282 top flops. The tie net of each is
released during the swap, since a dont_touch net lets no pin go. On R32 the
scan check traced 95,146 flops in the 16 chains, 16 of them spares, and
shifted all of them, and the floorplan check, which wants every flop to be a
scan flop on a chain, passed unchanged.

3 Where the spares landed
=========================

The groups of R32 are listed in the following table, with the cells and ties
of each group, from the ECO database.

=============  =====  ====  ================  ============================================
Group          Cells  Ties  Place (um)        Region
=============  =====  ====  ================  ============================================
decoder        22     6     x 176-178,        south strip, beside the decoder's state and
                            y 20-22           header registers
settings       19     6     x 192-194,        top rows of the south strip, below port 0
                            y 33-36
status         19     6     x 142-148,        channel between ports 1 and 2, among the
                            y 162-163         status counters
sweep          22     6     x 86-87,          south strip, east of the counter macros,
                            y 28-32           beside the write-back row and hit registers
map0 to map3   13     4     x 252-256,        spine beside ports 0 to 2
                            y 86-192
map4 to map7   13     4     x 249-260,        spine beside ports 2 and 3
                            y 208-267
=============  =====  ====  ================  ============================================

The anchors' means of the status and settings groups fall on a partition
(port 2 at 153, 179 um and port 0 at 219, 51 um), because the status counters
lie in the channels above ports 1 and 2 and the settings around the corner of
port 0, and the legalizer took those groups 16 and 16 to 20 um to the nearest
free rows. The map groups of ports 4 to 7 stand beside ports 2 and 3, because the
map registers of those ports were placed there, up to 200 um south of their
partitions. Every spare gate and tie is dont_touch with its inputs on a tie
and its output open, and every spare flop is a scan flop on the core_clk
tree, by a query of the ECO database.

4 Cost
======

The spares of R32 take 186 cells and 56 tie cells, 27.7 um2 together, or
0.50% of the top's own cell area of 5,511.4 um2 (``scripts/cell_kinds.tcl``).
The 16 spare flops (SDFHx1) take 5.8 um2 of it.

5 Runs
======

The runs are listed in the following table. Flow figures are the router's
on extracted wires after the ECO, sign-off figures come from ``signoff run
--only slack,electrical`` (hold the worst of both modes at every corner),
and flat figures from ``make check-flat`` on that run's extraction. R31's
come from its whole sign-off.

==============================  ========  ========  ========  ========  ========  ========  ========
Figure                          R31       R32a      R32b      R32c      R32d      R32p      R32
==============================  ========  ========  ========  ========  ========  ========  ========
partition                       P4        P4        P4        P5 draft  P5        P5        P5
spares                          no        yes       yes       yes       yes       yes       yes
tree with skew on purpose       yes       yes       no        no        no        no        no
partition ends padded to 22 ps  no        no        no        no        no        yes       no
views timed on sign-off's RC    no        no        no        no        no        no        yes
router: setup, ps               +27.3     +21.7     +25.5     +23.3     +22.2     +22.1     +26.0
router: hold, ps                +16.1     +16.0     +16.1     +16.1     +16.1     +16.1     +16.1
sign-off: setup, ps             +27.8     +23.9     +30.5     +26.1     +25.6     +25.5     +27.9
sign-off: hold, ps              +9.0      +9.0      +10.1     +12.1     +4.4      +6.6      +11.9
sign-off: removal, ps           +56.0     +71.2     +51.3     +23.0     +35.4     +35.3     n/a
core_clk insertion, SS, ps      525.2     519.4     478.3     472.6     511.3     511.3     505.3
core_clk skew, SS / FF, ps      86.5/     105.0/    84.1/     73.6/     85.6/     85.8/     80.2/
                                68.4      89.0      62.3      62.6      68.4      68.6      56.5
flat setup, SS, ps              +31.0     +12.2     +33.0     -8.0      +26.4     +25.2     +30.2
flat hold, SS / FF, ps          +33.3/    +33.3/    +33.3/    +34.6/    +36.3/    +36.3/    +36.3/
                                +8.0      +7.9      +8.8      +8.1      +3.7      +6.7      +11.1
hold cells                      2,210     1,395     n/a       1,005     774       793       1,955
top's own cells                 40,745    40,710    n/a       40,503    39,965    39,988    40,879
==============================  ========  ========  ========  ========  ========  ========  ========

The R32b database was overwritten before its cells were counted. Removal is
the worst of shift mode at FF. R32's removal is inside its sign-off hold
figure, which is the worst of both modes at every corner. R32's cell count
includes the spares and their ties. Every run routed with no marker.

6 Failures and fixes
====================

**Flat skew with the spares (R32a).** The spares left the top's netlist as it
was but changed legalization and repair, and the tree builder then made a
register tree of 9 levels where R31 had 11. Flat timing read 105.0 ps of
core_clk skew across both levels at SS, against the specification's
100 ps::

    core_clk top          6300 registers  insertion  414.4 to  519.4 ps
    core_clk partitions  58888 registers  insertion  453.2 to  504.2 ps
    FAIL  core_clk skew SS             105.0 ps over 65188 registers, limit 100 ps

The tree builder reported 17 ps of skew for its own tree, but on the
placement's estimate right after it the arrivals at the top's registers
spread over 460 to 569 ps, because it spent skew on the data paths. The
earliest were the drop counters of lanes 8 to 11 in the channel above port 2.
Both trees are now built with no skew on purpose (``balanced_clock_tree``,
commits efbe481 and f28cd8d). On the same placement, R32b read 84.1 ps of
skew, 478.3 ps of insertion, and sign-off's setup rose from +23.9 to
+30.5 ps.

**Hold on partition outputs (R32d).** On P5, sign-off read hold at FF
+4.4 ps and flat timing +3.7 ps, both under the 5 ps aimed at, on the same
end::

    hold/func/FF  pass  0.004377 ns, u_port4/ctx_wr_data[9] to g_spine[4].u_spine.wr_data_q[9]/D

The router read the end at +19.9 ps, so no repair padded it. The path is
launched at the partition's clock pin on the trunk and captured behind the
register tree, whose upper levels sign-off extracted slower than the router
(the capture clock 17.3 ps later, 7.5 ps of it on one level, against 2.6 ps
at the partition pin). The gap of 15.5 ps is wider than the 10.2 ps that
R30b measured on the top's own registers, whose launch and capture share
most of that tree. Only 16 ends launched by a partition into the top's
registers lay under 21 ps on the router, against 2,157 launched by top
registers. R32p padded those ends alone to 22 ps in the ECO, with every
other start and the output ports set aside. It added 17 delay cells and read
+6.6 ps at sign-off and +6.7 ps flat, on a top register into a register
file. R32, whose partition views are timed on sign-off's extraction, reads
hold at +11.9 ps at sign-off and +11.1 ps flat at FF without that padding,
so the padding was not kept. The gap between the two extractions on this
kind of end was not traced further.

**Flat setup on the draft partition (R32c).** Flat timing with the draft of
P5 read -8.0 ps at SS inside u_port3, on
u_pipe.u_ctx_fetch.select_history[2] to live_data[79], where the partition
alone and the other seven copies read +49.8 ps. Seven stage delays of that
path were 3 to 16 ps longer in u_port3 than their arcs' derated delays, also
with R31's top netlist, with no top parasitics and with the partition's
couplings zeroed. The final P5 does not show it (+30.2 ps flat on R32), and
the cause was not traced. With the ECO partition P5e, flat setup on R32
reads +21.0 ps on the same kind of path in u_port3 (select_history[1] to
live_data[79]), which runs through the marker lock's restart logic, whose
count inputs now also load the ECO cone.

7 Delay cells as slew buffers
=============================

Commit fd57dd4 bars the delay cells while the routed repair mends limits and
setup, so that no slew buffer is a delay cell. The delay cells of the ECO
database of R32 were counted by the prefix of their names::

    read_db build/tdec_top/eco.odb
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} continue
        regsub {[0-9_]+$} [$inst getName] {} prefix
        dict incr kinds $prefix
    }
    puts $kinds

which gave, on R32p, 793 named hold, 16 scan_in_delay, 18 rebuffer,
3 load_slew, 1 max_length and one each on eight cfg_in_data port buffers,
and on R32 1,955 named hold, 10 scan_in_delay, 4 rebuffer, 6 load_slew,
4 max_length and ten configuration port buffers.

It does not confirm the commit. The four slew and length buffers were
BUFx2 to BUFx16f after the tree and became HB1xp67 to HB3xp67 in the hold
pass of the routed repair (route stage) and in the ECO, which sizes cells
for hold while the delay cells are free. load_slew59338, a BUFx16f after
the tree, drives 97 um as an HB2xp67. The eight configuration port buffers
that the ECO puts back were sized the same way. R31 held 21 such slew and
length buffers and 546 setup buffers as delay cells, R32a 4 and 54. Slew
passes at sign-off on R32p (worst 289.9 ps against 320 ps) and on R32.

8 Whole sign-off of R32
=======================

R32's whole sign-off with ``--record``, on P5's views, passed 26 checks,
left the two lane-pin rows open and failed ``levels``, because P5's own run
then still failed on a pending row that its ``--record`` had made stale::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tdec_port: build/signoff/tdec_port/report.json says FAIL
    figures: ... cell_area_um2=5511.4 ... power_mw=429.39 period_ns=0.941
             setup_slack_ns=0.027865 hold_slack_ns=0.011945
    SIGNOFF FAIL tdec_top (not signed off): 26 passed; failed: levels;
             open: parasitics, electrical

The drop is 1.7793% on VDD and 1.7851% on VSS, the goals pass, and the
top's layout is signed off again with the ECO partition's views
(configuration ``tdec_top_eco``, record "Partition: marker wrap as a
metal-only ECO").

9 Left open
===========

* The hold pass of the routed repair can still turn a slew buffer into a
  delay cell by sizing it (section 7). The kit's Liberty gives no cell
  footprints, so the sizing cannot be held to buffers by footprint, and a
  change would rebuild both levels; slew passes at sign-off on all of them.
* The gap between the router's and sign-off's extraction was 15.5 ps on
  ends launched by a partition in R32d; its cause in the register tree's
  upper levels was not traced.
* The cause of the draft partition's flat miss in u_port3 (R32c) was not
  traced.
