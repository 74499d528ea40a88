.. ============================================================================
.. top_hold_cells_and_flat.rst : top runs R28 and R29, hold cells and flat timing
.. ============================================================================

================================
Top: hold cells and flat timing
================================

1 Question
==========

Release 1.0's top (R27) holds 15,113 hold cells (1,042 um2) of its 55,254
placed cells, against 6,873 in R24, and flat timing meets cfg_out_valid by
1.0 ps at SS where the top's own sign-off reads +54.8 ps on the same path.
This record gives the cause of both, the changes made for them and the runs
R28 and R29 that tried them.

2 Hold cells by class
=====================

``make hold-report`` (``scripts/hold_cells.tcl``) reads a routed top in both
modes at SS and FF on the router's extraction, picks the port budgets'
reference register on those wires, and assigns each hold cell to the
endpoint of the worst hold path through it at FF. A hold cell is a delay
cell (HB) that the repair named ``hold*``, as in the cell counts by kind. The
repair also names plain buffers ``hold*``; these are counted apart. "Bare"
is an endpoint's hold slack at FF in func mode less the delay of the hold
cells on its worst path.

The hold cells by endpoint class are listed in the following table, for R24
(the flow of commit dbda362, rebuilt for this record with the same count as
its own record), R27 (release 1.0) and R29.

============================  =====  =======  =====  ====================
Class                         R24    R27      R29    Scene that asks most
============================  =====  =======  =====  ====================
register file data            1,586  1,723    170    func FF, shift FF
register file address         114    152      10     func FF, shift FF
register file enable          26     31       4      func FF, shift FF
partition input               8      0        0      func FF
top register to register      137    255      23     shift FF
partition output to register  2,081  2,348    1,053  func FF
input port to register        109    218      129    shift FF
scan (SI)                     315    575      169    func FF, shift FF
output port (map, cfg)        2,497  9,811    2,517  func FF
all hold cells                6,873  15,113   4,075
hold cell area, um2           450.9  1,042.3  287.4
plain buffers named hold*     186    1,228    1,883
============================  =====  =======  =====  ====================

No hold cell in any run was asked for by an SS scene. The endpoints by bare
slack at func FF are listed in the following table for R27 (from the
report's histogram, in ps).

============================  ====  ========  ========  ======  ====  =====  =====
Class (R27)                   <-40  -40..-20  -20..-10  -10..0  0..7  7..15  >=15
============================  ====  ========  ========  ======  ====  =====  =====
register file data            32    418       240       107     63    24     36
register file address         2     13        20        28      17    10     20
top register to register      0     0         0         0       0     4      158
partition output to register  0     0         0         0       2     27     801
input port to register        6     42        12        3       3     1      0
scan (SI)                     0     5         20        42      68    300    31
output port                   0     0         0         0       0     12     3,816
============================  ====  ========  ========  ======  ====  =====  =====

Clock arrivals at FF, as the class means of R27 (launch, capture, capture
less launch): register file pins 243.0, 293.3 and +50.3 ps; partition output
to register 130.3 (the partition's clock pin), 276.0 and +145.7 ps; top
register to register 244.5, 284.8 and +40.3 ps; scan 243.0, 282.6 and
+39.6 ps. R24's were 226.1, 271.5 and +45.4 ps for the register files and
120.6, 262.3 and +141.8 ps for partition outputs.

3 Causes
========

Three causes were found, each on the paths.

* **Hold repaired on estimates that put the register tree late.** The
  route stage repaired hold on global routes to 15 ps. A replay of R27's
  route stage up to that repair timed g_spine[3].u_spine.rd_chan_q[3] (from
  u_port3) at -16.6 ps: its capture register's clock at 337.5 ps at FF
  against 282.6 ps on the extracted wires, while the partition's clock pin
  moved by 18 ps. The repair then added 9,449 cells, and its padding of
  narrow ends 719 more. On the final wires 3,816 of the 3,828 padded output
  ports and 801 of 830 padded partition outputs meet hold by 15 ps or more
  without them. The placement's estimate after the tree read the same
  paths about 20 ps late. R24's route stage did the same with fewer ends
  (329 against 3,095), because its top register tree lay about 20 ps
  earlier at FF against the partitions' clock pins (see the arrivals
  above), and with it the reference register of the map outputs' budgets.
  The 8,240 further cells of R26/R27 are 7,314 on output ports, which
  moved from at least +38.5 ps bare in R24 to at least +7 ps in R27.
* **The port budgets' reference register picked before any wire.** The
  SDC picks the register nearest the mean clock arrival when it is read,
  and every stage read it before estimating wires. On R28's top the
  register so picked and the one picked on extracted wires gave the same
  map output 65.0 and 81.4 ps of hold at FF. The repair on extracted wires
  then padded map outputs against a register up to 16 ps off the mean.
* **The register files clocked after their launching registers.** A file
  holds its inputs 50 ps past its clock, and the files hung at leaf depth
  were clocked 50 ps after the spine registers that launch their inputs at
  FF, so every file pin needed 40 to 60 ps of delay cells (-59.2 ps bare at
  the worst).

Hold at the partition inputs asked for no cell in R27 and none in R29; the
top's clock spread on register-to-register paths (+40.3 ps) asked for 255
cells in R27, most in shift mode.

4 Changes
=========

* Hold is repaired after the tree on the placement's estimate only where
  it misses (margin 0, no padding kept at ends that meet it), not on global
  routes, and then to 7 ps on extracted wires after detailed routing and in
  the ECO in both modes. The 15 ps margin on every functional path, which
  was set for a few shift-mode inputs, is gone; the shift inputs get their
  hold in the ECO's shift scene.
* The SDC is read again, so that the reference register is picked anew,
  after the placement's estimate in the tree stage, after the global routes
  and after extraction in the route stage, in the final reports and after
  extraction in the ECO (both modes).
* Each register file's clock buffer is fed from the tree net whose arrival
  at SS lies nearest 90 ps before its nearest leaf's input. The files' write
  and read address pins had at least 248 ps of setup at SS in R27.
* The reset synchronizer's two stages are fed the same way 50 ps ahead of
  their leaf (section 5).

5 Flat timing against the top's own
====================================

The worst flat path at SS runs from u_reset_sync.sync_stage2 through the
reset bypass and 300 ps of reset buffers to the gate of cfg_out_valid.
Timed with the same parasitics and the same reference register, the two
analyses differ only in the capture edge of the output budget:

==============================================  ===============  ==========
Item on R27, SS                                 Top sign-off     Flat check
==============================================  ===============  ==========
launch clock at sync_stage2                     476.3 ps         475.4 ps
data arrival at cfg_out_valid                   941.5 ps         940.3 ps
reference register                              a top register   a partition register
reference clock taken                           late, 463.3 ps   early, 400.1 ps
reconvergence credit                            0                8.2 ps
slack                                           +54.8 ps         +1.0 ps
==============================================  ===============  ==========

Sign-off's timer takes the reference register's late arrival as the capture
edge of an output's setup check; the flat check takes its early arrival and
credits the 8 ps of shared path up to the block's clock pin. The means are
alike. The late and early arrivals lie about a tenth of the latency apart,
63 ps at SS. The chip captures the block's outputs with its own registers,
whose clock can arrive as early as the early edge, so the flat figure is the
chip's. Inputs count from the reference's late edge in both and agree
(cfg_out_ready: +56.9 ps top, +55.3 ps flat). The same gap holds on the map
outputs (+69.3 ps top, +18.4 ps flat at SS on R27), and for hold the
sign-off's timer reads outputs kinder by the same spread (map7_data[313] at
FF: +120.2 ps sign-off, +81.5 ps router).

The top's SDC now gives the configuration stream's outputs a setup budget
60 ps harder (440 ps against the reference), which the hand-off SDC
inherits. The map outputs keep 420 ps: with 60 ps more the top's own setup
would fall under its 20 ps target on paths whose launch lies in the
partition's view, and their figure for the chip stays flat timing's.

The path's cause is the synchronizer's clock: the tree clocked stage 2
44 ps after the mean of the top's registers at SS. Both stages now hang on a
copy of their leaf fed from the net nearest 50 ps ahead, so that stage 1 to
stage 2 keeps one clock. No RTL was changed.

6 Runs
======

R28 had the hold changes, the register file taps and the reset tap, but
read the SDC only before wires. Its ECO ended at +24.5 ps setup and +9.3 ps
hold on the router's extraction, with 5,473 hold cells, 4,154 of them on
output ports that met hold by 15 ps or more without them: that led to the
second cause. R29 added the SDC read after wires and the outputs-only
budget. The figures are listed in the following table (router's extraction
except where marked).

=====================================  =========  =========  =========
Figure                                 R27        R28        R29
=====================================  =========  =========  =========
hold cells at the tree stage           5,333      464        1,692
hold cells at the route stage          10,925     4,130      1,677
hold cells at the ECO                  81         n/a        2,319
hold cells in the final top            15,113     5,473      4,075
setup after the ECO, ps                +21.8      +24.5      +27.5
hold after the ECO, ps                 +13.3      +9.3       +13.0
router markers                         0          0          0
top's own placed cells                 55,254     45,024     44,576
top's own cell area, um2               6,464.5    5,787.0    5,762.1
=====================================  =========  =========  =========

The counts by stage are the repair's "inserted" lines, which count plain
buffers too. R29's cells by kind are logic 20,106, registers 6,300, port
buffers 3,282, repeaters 10,530, hold 4,075 and clock tree 283.

The ECO's hold repair of R29 added 2,319 cells for 44 endpoints that missed
7 ps, and 1,306 of R29's padded output ports meet hold by 15 ps or more
without their cells. Why that repair padded so far past its margin was not
traced.

7 Sign-off of R29
=================

The whole sign-off of R29 with ``--record`` ran on the top of commit
08fabec and the partition's P4 (verdict lines shortened)::

    PASS  slack        45 of 45 items passed, 183 s
    OPEN  parasitics   0 of 3 items passed, 181 s
    OPEN  electrical   12 of 13 items passed, 182 s
    PASS  power        19 of 19 items passed, 456 s
    PASS  ir           2 of 2 items passed, 631 s
            drop/VDD: 1.7783 % (at most 2), 12.4 mV at g_spine[3].u_spine.u_ram_hi.u_macro
            drop/VSS: 1.7839 % (at most 2), 12.5 mV at g_spine[3].u_spine.u_ram_hi.u_macro
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  clocks       10 of 10 items passed, 2759 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: cell_area_um2=5762.1 power_mw=434.38 setup_slack_ns=0.026035
             hold_slack_ns=0.01222 die_area_um2=1.4393e+05 die_aspect=2.0064
    SIGNOFF OPEN tdec_top (not signed off): 27 passed; open: parasitics, electrical

As in R27, only the two 'tool:' rows of the 4,256 abutted lane pins are
open. Setup is +26.0 ps at SS, hold +12.2 ps, the worst of both modes at
every corner. cfg_out_valid reads +200.9 ps at SS against its 440 ps budget.
The project's flat check on R29 (sign-off's extraction) gives:

=====================================  =============  =======================
Figure                                 R27            R29
=====================================  =============  =======================
core_clk insertion, SS                 495.2 ps       526.2 ps
core_clk skew, SS / FF                 76.2/59.3      87.1/63.5
flat setup, SS                         +1.0 ps        +26.3 ps
flat hold, SS / FF                     +33.3/+9.7     +33.3/+10.1
worst flat setup path                  cfg_out_valid  u_status.resync_count_q
=====================================  =============  =======================

Power at the workload fell from 436.22 to 434.38 mW and the top's cell area
from 6,464.5 to 5,762.1 um2. The flat insertion rose by 31 ps, since the
taps of the register files and the reset synchronizer load upper levels of
the register tree; it stays under the 570 ps aim.

8 Left open
===========

* 1,883 plain buffers named by the hold repair are not counted as hold
  cells, as in every earlier count (R27: 1,228). With them R29 holds 5,958
  cells added for hold, against 16,341 in R27.
* The ECO's hold repair padded past its margin (section 6), and 1,306 output
  ports carry cells that they do not need on the final wires.
* The map outputs' setup at the top reads about 51 ps kinder than flat
  timing (section 5); flat timing is their figure.
* The 31 ps rise of the flat insertion was not traced tap by tap.

The first two items are traced in the record "Top: hold repaired where it
misses" (sections 2 and 4): the setup repair's own hold pass and the hold
repair's padding of ends that met its margin.
