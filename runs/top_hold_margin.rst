.. ============================================================================
.. top_hold_margin.rst : top runs R30 and R31, hold repaired where it misses
.. ============================================================================

===================================
Top: hold repaired where it misses
===================================

1 Question
==========

R29 (record "Top: hold cells and flat timing") left two questions open: why
its ECO's hold repair added 2,319 cells for 44 endpoints that missed its
7 ps margin, and where the 1,883 plain buffers that the hold repair named
came from, when no stage was meant to repair hold before the tree's own
repair. This record gives both causes, the runs R30 and R31 that tried the
fixes, and R31's whole sign-off, which release 1.1 carries.

2 Causes
========

Both were found in the repair's logs and in the paths of a replay of R29's
stages (same flow, same thread count, same results as R29).

* **The setup repair repairs hold too.** A setup repair of the router ends
  with a hold pass over every end that misses hold, with plain buffers
  while the delay cells are barred. In R29 it added 197 buffers after the
  tree and 1,677 on global routes, where the estimate put the register tree
  late at FF (worst -28.2 ps at g_spine[1].u_spine.cnt_delta[23], a
  partition output). These are the 1,883 plain buffers named hold*.
* **The hold repair keeps slack in hand at ends that meet narrowly.**
  Without its missed-only option, the repair also pads ends that meet its
  margin. R29's ECO found 44 ends under 7 ps (the shift-mode inputs among
  them) and added 2,319 cells, 1,541 of them on map outputs whose worst hold
  at FF was +13.0 ps before the ECO and +34.0 ps after it; a replay of the
  ECO up to its repair read the same +13.0 ps just before the repair.

3 Changes
=========

* The top's setup repair runs with hold false-pathed from every clock to
  every clock, and the exception is taken back after it
  (``repair_top_setup``). A replay of R29's route stage gave the same setup
  result (+8.0 ps on global routes) with no hold pass.
* Every hold repair of the top pads only the ends that miss its margin:
  after the tree on the placement's estimate (margin 0, as in R29), on
  extracted wires after detailed routing, and in the ECO in both modes.
* The margin on extracted wires is 16 ps (7 ps in R29), from the gap that
  R30b measured between the router's extraction and sign-off's (section 4).
* The select inverters of the clock and reset muxes are put on their muxes
  in the route stage, before detailed routing, instead of in the ECO
  (section 4).
* Each map{p}_ready input gets a BUFx12f at its partition pin in the ECO
  (section 4).

4 Runs
======

R30 had the first two changes with the 7 ps margin; R30b was R30 without
the hold repair on the placement's estimate, so that hold was repaired on
extracted wires alone. R31 and R31b are the same pair with the 16 ps margin
and the select inverters moved before detailed routing; R31 also has the
buffers on the ready inputs, which R31b and the figures of R31 before them
(section 4, last paragraph) do not. Each run's layout
is from the same floorplan and partition (P4, unchanged) on 8 threads.
Sign-off figures are from ``signoff run --only slack,electrical`` on each
layout, hold the worst of both modes at every corner.

=====================================  ========  ========  ========  ========  ========
Figure                                 R29       R30       R30b      R31       R31b
=====================================  ========  ========  ========  ========  ========
hold repair on the placement           yes       yes       no        yes       no
hold margin on extracted wires, ps     7         7         7         16        16
hold cells in the final top            4,075     1,908     555       2,210     1,023
top's own placed cells                 44,576    40,438    39,025    40,745    39,499
top's own cell area, um2               5,762.1   5,465.4   5,323.8   5,469.1   5,341.1
router: setup, ps                      +27.5     +42.6     +30.2     +27.3     +30.0
router: hold, ps                       +13.0     +7.2      +7.2      +16.1     +16.1
router markers                         0         0         0         0         0
sign-off: setup, ps                    +26.0     +48.8     +40.0     +27.8     +30.1
sign-off: hold, ps                     +12.2     +2.6      -1.0      +9.0      +8.8
sign-off: slew                         pass      pass      2 pins    pass      2 pins
=====================================  ========  ========  ========  ========  ========

The counts come from the cell report by kind (``scripts/cell_kinds.tcl``);
a hold cell is a delay cell that the hold repair named. R31 also holds 22
plain buffers so named (R29: 1,883).

**The gap between the two extractions.** R30b met hold by 7.2 ps at the
router and missed by 1.0 ps at sign-off, on
u_port3/pstat_lane_up[1] to g_spine[3].u_spine.stat_lane_up[1]. On that
path sign-off put the capture register's clock 10.5 ps later at FF
(298.9 against 288.4 ps, through the twelve buffers of the register tree)
and the partition's clock pin 3.2 ps later. Over all 23,496 functional hold
ends at FF, sign-off read top register ends up to 10.2 ps short of the
router (median 1.0 ps, 90% within 3.7 ps), scan ends up to 10.4 ps, register
file pins up to 6.8 ps and partition inputs up to 6.9 ps, and read every
output port at least 21 ps kinder (35 ps at the median) (its reference register's late edge, record
"Top: hold cells and flat timing", section 5). The 53 ends under 5 ps at
sign-off were all top register data pins, the ten worst in g_spine[2] and
g_spine[3].
A margin of 16 ps covers the widest gap with 5 ps to spare; the router
then asked for 1,098 ends to be padded instead of 203.

**Slew on a moved inverter.** R30b failed sign-off's slew limit at
load_slew81645/A (370 ps) and u_clock_mux.u_select_inv/A (364 ps). The ECO
had moved the clock mux's select inverter 145 um onto its mux after the
wires were extracted, which left a long input wire behind a BUFx2 on the
scan_mode net; the ECO's sizing of nets held by case analysis, which runs
on the extracted wires, could not see it, and the router read 372 ps on
the final layout. The inverters are now moved before detailed routing, so
that the wire is extracted where it ends.

**Slew on a delay cell.** R31b failed sign-off's slew limit on the scan_in[3]
input (348 ps at scan_in_delay_3/A): the repair on extracted wires, which
runs with the delay cells free for hold, buffered the 63 um net from the
port with an HB1xp67, which the router read at 310 ps against the 320 ps
limit and sign-off 12% higher. R31 kept the hold repair on the placement's
estimate and met both checks; R31b's cause is listed and not mended.

**Flat hold on the ready inputs.** Before its ready buffers, R31 read
+29.4 ps of setup and +9.0 ps of hold at sign-off, but the project's flat
check read hold at FF at +4.9 ps on map6_ready into u_port6's skid buffer,
under the +5 ps aimed at. The top's view of the partition read the same pin
at +23.4 ps: the partition's timing view is 18 ps kinder there than its
netlist and parasitics read flat, and the top's repair leaves hold at the
partition's inputs to the partition. Each ready input now gets a buffer at
its partition pin, which drives the pin's 8 fF. At SS an HB1xp67 there cost
105 ps of setup, a BUFx2 50 ps and a BUFx4f 29 ps, which left the top's
setup at +19.2 ps on map3_ready; a BUFx12f costs about 23 ps. With it flat
hold at FF is +8.0 ps, on a partition output into the spine
(u_port3 cnt_loss[2] to g_spine[3].u_spine.cnt_delta[32]), flat setup at SS
+31.0 ps, and the top's setup at sign-off +27.8 ps on map3_ready. R31 is the
layout of release 1.1.

5 Hold cells by class
=====================

``make hold-report`` on R31 gives the following classes (R29's from the
record "Top: hold cells and flat timing", section 2).

==============================  ======  ======  ========================
Class                           R29     R31     Scene that asks most
==============================  ======  ======  ========================
register file data              170     136     shift FF, func FF
register file address           10      1       shift FF
register file enable            4       3       func FF
partition input                 0       0
top register to register        23      25      shift FF
partition output to register    1,053   725     func FF
input port to register          129     87      shift FF
scan (SI)                       169     254     func FF, shift FF
output port (map, cfg)          2,517   979     func FF
all hold cells                  4,075   2,210
hold cell area, um2             287.4   177.8
plain buffers named hold*       1,883   22
==============================  ======  ======  ========================

The 979 cells on output ports pad 852 ports, 815 of which hold under 15 ps
at FF without them (274 under 7 ps), counted from the budget reference's
early edge as the router and flat timing count it. The 725 cells on partition
outputs pad paths whose capture register is clocked 174 ps after the
partition's clock pin at FF on average, so that the partition's
clock-to-output (about 157 ps at FF) alone falls short of hold.

6 Sign-off of R31
=================

The whole sign-off of R31 with ``--record`` ran on the top of this record's
commit and the partition's P4 (verdict lines shortened)::

    PASS  slack        45 of 45 items passed, 168 s
    OPEN  parasitics   0 of 3 items passed, 166 s
    OPEN  electrical   12 of 13 items passed, 167 s
    PASS  power        19 of 19 items passed, 465 s
    PASS  ir           2 of 2 items passed, 629 s
            drop/VDD: 1.778 % (at most 2), 12.4 mV at g_spine[3].u_spine.u_ram_hi.u_macro
            drop/VSS: 1.7836 % (at most 2), 12.5 mV at g_spine[3].u_spine.u_ram_hi.u_macro
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  clocks       10 of 10 items passed, 2575 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=23273 cell_area_um2=5469.1 power_mw=433.97
             setup_slack_ns=0.02779 hold_slack_ns=0.009007
             die_area_um2=1.4393e+05 die_aspect=2.0064
    SIGNOFF OPEN tdec_top (not signed off): 27 passed; open: parasitics, electrical

As in R27 and R29, only the two 'tool:' rows of the 4,256 abutted lane pins
are open. Setup is +27.8 ps at SS on map3_ready, hold +9.0 ps, the worst of
both modes at every corner. The project's flat check on sign-off's
extraction of R31 gives:

=====================================  ==========  ==========  ==========
Figure                                 R27         R29         R31
=====================================  ==========  ==========  ==========
core_clk insertion, SS                 495.2 ps    526.2 ps    525.2 ps
core_clk skew, SS / FF                 76.2/59.3   87.1/63.5   86.5/68.4
flat setup, SS                         +1.0 ps     +26.3 ps    +31.0 ps
flat hold, SS                          +33.3 ps    +33.3 ps    +33.3 ps
flat hold, FF                          +9.7 ps     +10.1 ps    +8.0 ps
=====================================  ==========  ==========  ==========

Power at the workload is 433.97 mW (R29 434.38, R27 436.22) and the top's
cell area 5,469.1 um2 (R29 5,762.1, R27 6,464.5).

7 Left open
===========

* Sign-off's extraction reads the top's hold up to 10.2 ps shorter than the
  router's, most behind the spine's late leaves, and the router keeps 16 ps
  for it; the cause of the gap in the two extractions was not traced.
* The partition's timing view reads hold at its map_ready pin 18 ps kinder
  than its netlist and parasitics read flat; the buffers at the top stand
  in, and the view's cause was not traced.
* The repair on extracted wires can buffer a long net with a delay cell
  while those are free for hold (R31b); R31 has no such net, but no check
  of the flow bars it.
* R31b, with hold repaired on extracted wires alone, would hold 1,023 hold
  cells against R31's 2,210.
