.. ============================================================================
.. top_spares.rst : top runs R32a to R32p, spare cells in the base layout
.. ============================================================================

===================================
Top: spare cells in the base layout
===================================

1 Plan
======

Release 1.2 adds spare cells to the base layers of both levels, so that a
later functional fix can be made in metal alone. The top's plan is in the
specification, section 8.4.1: twelve groups of 186 cells, one at the
configuration decoder, one at the settings, one at the channel map of each
spine port, one at the status counters and one at the counter sweep, each
sized from the cone of the fix that its region is most likely to need. The
groups are inserted in the place stage right after global placement, one
``insert_spares`` call each, at the mean location of their anchor registers.
The spare flops are made scan flops and stitched into the top's chains.

R32p is the top built on the final partition P5 (branch s6-port at commit
26955a6, whose rebuild at 30fa258 gave the same files), with the flow of
commit 20cca00. R32a and R32b were built on P4, R32c on a draft of P5
(commit 3e653f6), and R32d on the final P5 before the last change. The
partition views of all of them are the router's, as P5 published them.

2 Insertion
===========

``insert_spares`` failed twice before it placed a group on the top, and
both faults were mended in ``flow/common.tcl`` (commit b656d26):

* The kit marks a flop's CLK pin USE CLOCK, and the loop over the inputs
  kept only SIGNAL pins, so the spare flops were left with no clock. Every
  input signal pin is taken now, and a flop's CLK goes to the clock net.
* Each tie net was made dont_touch as soon as it was created, and the
  database then refused the second pin of the group on it. The tie nets are
  held dont_touch once every pin is on them.

The spare flops are inserted as DFFHQNx1 and become SDFHx1 in the stitch
stage, where they stand, with the test enable of the nearest scan flop, and
the chains take them with the other 6,282 top flops. The tie net of each is
released during the swap, since a dont_touch net lets no pin go. On R32p the
scan check traced 95,146 flops in the 16 chains, 16 of them spares, and
shifted all of them, and the floorplan check, which wants every flop to be a
scan flop on a chain, passed unchanged.

3 Where the spares landed
=========================

The groups of R32p are listed in the following table, with the cells and ties
of each group, from the ECO database. The pictures of ``make top-image`` and
``top-eco`` show the groups as specks at their resolution, so a copy of the
layout with only the spares, partitions and macros was drawn to read them
off.

=============  =====  ====  ================  ============================================
Group          Cells  Ties  Place (um)        Region
=============  =====  ====  ================  ============================================
decoder        22     4     x 187-190,        south strip, beside the decoder's state and
                            y 28-30           header registers
settings       19     4     x 214-223,        top rows of the south strip, below the
                            y 31-35           north-east corner of port 0
status         19     4     x 147-154,        channel between ports 1 and 2, among the
                            y 162-163         status counters
sweep          22     4     x 86-89,          south strip, east of the counter macros,
                            y 33-36           beside the write-back row and hit registers
map0           13     3     x 254-256,        spine beside port 0
                            y 87-88
map1, map2     13     3     x 254-257,        spine beside port 1
                            y 130-148
map3, map5     13     3     x 251-257,        spine beside port 2
                            y 192-213
map4, 6 and 7  13     3     x 247-260,        spine beside port 3
                            y 251-268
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

The spares are listed in the following table, against the top's own cells
of R32p (``scripts/cell_kinds.tcl``).

==========================  ======  ========
Item                        Cells   Area um2
==========================  ======  ========
spare gates                 170     19.39
spare flops (SDFHx1)        16      5.83
tie cells                   40      1.75
all spares                  226     26.97
top's own cells, R32p       39,988  5,398.8
share of the top's area             0.50%
==========================  ======  ========

5 Runs
======

The runs are listed in the following table. Flow figures are the router's
on extracted wires after the ECO, sign-off figures come from ``signoff run
--only slack,electrical`` (hold the worst of both modes at every corner),
and flat figures from ``make check-flat`` on that run's extraction. R31's
come from its whole sign-off.

==============================  ========  ========  ========  ========  ========  ========
Figure                          R31       R32a      R32b      R32c      R32d      R32p
==============================  ========  ========  ========  ========  ========  ========
partition                       P4        P4        P4        P5 draft  P5        P5
spares                          no        yes       yes       yes       yes       yes
tree with skew on purpose       yes       yes       no        no        no        no
partition ends padded to 22 ps  no        no        no        no        no        yes
router: setup, ps               +27.3     +21.7     +25.5     +23.3     +22.2     +22.1
router: hold, ps                +16.1     +16.0     +16.1     +16.1     +16.1     +16.1
sign-off: setup, ps             +27.8     +23.9     +30.5     +26.1     +25.6     +25.5
sign-off: hold, ps              +9.0      +9.0      +10.1     +12.1     +4.4      +6.6
sign-off: removal, ps           +56.0     +71.2     +51.3     +23.0     +35.4     +35.3
core_clk insertion, SS, ps      525.2     519.4     478.3     472.6     511.3     511.3
core_clk skew, SS / FF, ps      86.5/     105.0/    84.1/     73.6/     85.6/     85.8/
                                68.4      89.0      62.3      62.6      68.4      68.6
flat setup, SS, ps              +31.0     +12.2     +33.0     -8.0      +26.4     +25.2
flat hold, SS / FF, ps          +33.3/    +33.3/    +33.3/    +34.6/    +36.3/    +36.3/
                                +8.0      +7.9      +8.8      +8.1      +3.7      +6.7
hold cells                      2,210     1,395     n/a       1,005     774       793
top's own cells                 40,745    40,710    n/a       40,503    39,965    39,988
==============================  ========  ========  ========  ========  ========  ========

The R32b database was overwritten before its cells were counted. Removal is
the worst of shift mode at FF. Every run routed with no marker and the same
4 tracks of overflow as R31.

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
registers. The ECO now pads those ends alone to 22 ps, with every other
start and the output ports set aside (commit 20cca00). It added 17 delay
cells, and R32p reads +6.6 ps at sign-off and +6.7 ps flat, now on a top
register into a register file.

**Flat setup on the draft partition (R32c).** Flat timing with the draft of
P5 read -8.0 ps at SS inside u_port3, on
u_pipe.u_ctx_fetch.select_history[2] to live_data[79], where the partition
alone and the other seven copies read +49.8 ps. Seven stage delays of that
path were 3 to 16 ps longer in u_port3 than their arcs' derated delays, also
with R31's top netlist, with no top parasitics and with the partition's
couplings zeroed. The final P5 does not show it (+25.2 ps flat on R32p), and
the cause was not traced.

7 Delay cells as slew buffers
=============================

Commit fd57dd4 bars the delay cells while the routed repair mends limits and
setup, so that no slew buffer is a delay cell. The delay cells of the ECO
database of R32p were counted by the prefix of their names::

    read_db build/tdec_top/eco.odb
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} continue
        regsub {[0-9_]+$} [$inst getName] {} prefix
        dict incr kinds $prefix
    }
    puts $kinds

which gave 793 named hold, 16 scan_in_delay, 18 rebuffer, 3 load_slew,
1 max_length and one each on eight cfg_in_data port buffers.

It does not confirm the commit. The four slew and length buffers were
BUFx2 to BUFx16f after the tree and became HB1xp67 to HB3xp67 in the hold
pass of the routed repair (route stage) and in the ECO, which sizes cells
for hold while the delay cells are free. load_slew59338, a BUFx16f after
the tree, drives 97 um as an HB2xp67. The eight configuration port buffers
that the ECO puts back were sized the same way. R31 held 21 such slew and
length buffers and 546 setup buffers as delay cells, R32a 4 and 54. Slew
passes at sign-off on R32p (worst 289.9 ps against 320 ps).

8 Whole sign-off
================

No whole sign-off was made of R32p. A whole run on it was started once the
machine was free and stopped after four minutes, because the top of release
1.2 had by then been built and signed off with partition views timed on
sign-off's extraction, under which the partition ends need no wider margin.
Besides the slack and electrical runs above, structure, equivalence, RTL,
placement and crossings passed on R32c with the spares in place
(``signoff run --only structure,equiv,rtl,placement,crossings``), and every
project check (``make checks``) passed on R32p on the extraction of its
slack run, with P5's own sign-off folder for the partition.

9 Left open
===========

* The hold pass of the routed repair can still turn a slew buffer into a
  delay cell by sizing it (section 7). The repair is shared with the
  partition, whose P5 was built with it, so it was not changed here.
* The gap between the router's and sign-off's extraction is 15.5 ps on
  ends launched by a partition; the ECO covers it with a wider margin, and
  its cause in the register tree's upper levels was not traced.
* The cause of the draft partition's flat miss in u_port3 (R32c) was not
  traced.
