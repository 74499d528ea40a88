.. ============================================================================
.. port_read_pointer.rst : lane FIFO read pointer, partition run P6 and top R34
.. ============================================================================

=================================================
Partition: the lane FIFO's read pointer, run P6
=================================================

1 Change
========

Each lane FIFO's read pointer crosses from ``core_clk`` into the lane clock
as a Gray code through a two-flop synchronizer (``u_read_sync``). A flush,
and the core side out of service, set the pointer to the synchronized write
pointer in one step, so the code changed in up to four bits at one core
edge (review table, R6-1). A lane side that samples it during the change
can take a pointer that the core never held, see a full FIFO and drop a
block, which counts as an overflow and restarts the resync.

The mend is the patch ``eco/rtl_read_pointer.patch``, on the frozen
``tdec_lane_fifo`` and ``tdec_lane_front``; the specification gives the
rule in section 12:

* A flush pointer on the core side takes the bound that the read pointer
  took before, and the read pointer drains the flushed entries one at each
  core edge without passing them on. The head is valid only once the read
  pointer has caught up, and the flushed count is taken from the flush
  pointer, so every block is still counted once.
* Until four core cycles after the core side leaves reset
  (``core_tracking``), both pointers rest at zero. They take zero at the
  first core edge of the reset, while the lane side is in reset too, so no
  write pointer from before the reset is followed.
* Draining frees one entry a cycle, no faster than a full-rate lane fills
  one, so a FIFO that overflowed at full rate went on with no spare entry.
  After an overflow the lane side now takes the FIFO as full until it sees
  two entries free (``refill``), which the old jump gave at once.

The write pointer and the drop count already moved by one step an edge
while the core side was out of reset. The partition's crossing entries
(Gray pointers and drop count through a tdec_sync, FIFO words qualified by
the synchronized write pointer) are unchanged and now true of the RTL.

2 Check and sweeps
==================

The lane front end bench fails when a read pointer, write pointer or drop
count code changes in more than one bit at an edge of its own clock while
the side that samples it is out of reset (``lane_live`` for the read
pointer, ``core_live`` for the other two). A reset sweep with both lane
clocks 100 ppm fast is added; the other sweeps and checks are as they were.
``tests/lane_front/run.sh`` takes the folder of the sources, and ``make
lane-bench`` runs it on the patched copy. The results are listed in the
following table, as cases failed of cases run.

===============================================  ==========  ===========
Sweep                                            rtl/        patched
===============================================  ==========  ===========
full, full single channel                        0 / 80      0 / 80
load, lanes fast, slow, apart                    0 / 120     0 / 120
pause                                            40 / 40     0 / 40
pause, load, lanes apart                         40 / 40     0 / 40
skip                                             4 / 20      0 / 20
mismatch, mismatch single channel                0 / 40      0 / 40
reset                                            17 / 20     0 / 20
reset, load, lanes apart                         3 / 20      0 / 20
reset, both lanes 100 ppm fast (new)             16 / 20     0 / 20
accept                                           0 / 20      0 / 20
full, late resolution 80 and 200 ps              0 / 200     0 / 200
===============================================  ==========  ===========

On ``rtl/`` every failure is the new check, with steps such as 0011 to
1100 (4 bits) on the read pointer at a flush. Against the frozen RTL, the
patched RTL gives the same pairs, drops and resyncs in every case of the
full, load, skip, mismatch, accept and nominal pause and reset sweeps. At
74% load with the lanes apart, 20 of 40 pause cases drop one codeword more
on each lane (one of them two), and 2 of 20 reset cases one more, since the
lane side waits for two free entries after the overflow. With both lanes
100 ppm fast, 2 of 20 reset cases drop one block more or leave one more
resident. Every sum is exact. After a lane reset, pairing resumed at the
first or the second codeword after the tenth edge in every reset case, as
interface section 2.4 states.

The mend came in two attempts:

* Draining alone passed every sweep but one reset case with both lanes
  fast: after lane B's reset, lane A's FIFO overflowed while its ``cws``
  block waited for lane B's, and the drain left it with no spare entry. A
  lane edge that slipped against the core 600 cycles later overflowed it
  again, a fourth counted resync where three are expected. The refill rule
  mends that. Waiting for two free entries gives the frozen RTL's counts in
  every nominal pause case; waiting for four dropped one or two codewords
  more in 5 of the first 10.
* The refill rule first read 'used >= DEPTH or (refill and used >
  DEPTH - 2)'. Synthesis then mapped 1,273 of lane A's 1,578 storage write
  multiplexers as an inverter and an AO32 instead of one OAI22, about 1,600
  cells more. The first routing of that netlist (P6a) had 5.7 times P5's
  global congestion (7,295 against 1,274), at lane A's fence edge, and was
  stopped in detailed routing at 426 markers. The same rule as 'used >=
  DEPTH - refill' maps both lanes as before.

3 An ECO or a new partition run
===============================

The change adds ten flops (a four-bit flush pointer and the refill flop per
lane) and, synthesized alone, about 43 gates per FIFO. The new flops sit on
the read side, beside the read pointers, which P5 placed at x 85 to 87 um.
The partition's spare flops are listed in the following table, from P5.

========  ===========  ====================  =================
Group     Spare flops  Place in P5 (um)      From the read side
========  ===========  ====================  =================
status    3            x 139, y 12-13        53 um
settings  3            x 176-177, y 19-21    90 um
lock      2            x 212-214, y 19       126 um
skid      3            x 217-219, y 45-46    132 um
deltas    4            x 226-227, y 26-27    140 um
========  ===========  ====================  =================

No group holds the four flops of one flush pointer, and an ECO on spares
would put the flush pointers 53 to 140 um from the read pointers that they
are compared with in every cycle, on the path from the synchronized write
pointer through that compare into the read pointer, whose flops drive the
select of each lane's 264-bit read multiplexer. The groups outside the lock
also hold 8 of the XOR and XNOR cells that the compares take, against about
10 needed. A metal-only ECO therefore cannot carry the change. An ECO with
new cells would be placed in the FIFO fences' neighbourhood, the most
crowded part of the partition (record "Partition: spare cells and kept lock
nets", section 2), and change the placement there. The partition is
therefore laid out again from the patched RTL, the R3-4 patch and the read
pointer patch together, as run P6, with the floorplan, settings and scripts
of P5. Run P6 needs no ECO, so the scripts and configuration of the metal
ECO of release 1.2 move to ``retired/``, which names the commit at which
they run.

4 Partition run P6
==================

P6 is P5's flow on the patched RTL. Synthesis gave 32,922 cells (P5:
32,948), and the lane FIFO fences came out 56.48 and 61.56 um wide (P5:
61.45 and 61.34 um), with 2,377 and 2,893 read cells. The run's figures are
listed in the following table beside P5's, on the router's extraction
after the finish stage, and sign-off's below them.

=============================  ===============  ===============
Figure                         P5               P6
=============================  ===============  ===============
global congestion              1,274            619
setup at SS, func              +39.3 ps         +25.0 ps
hold at SS / FF, func          +36.4 / +11.6    +29.8 / +11.5
hold at FF, shift              +10.3 ps         +11.1 ps
router's markers               0                0
cell area                      7,011 um2        7,006 um2
sign-off setup at SS           +36.4 ps (P5e)   +24.4 ps
sign-off hold                  +6.1 ps (P5e)    +6.3 ps
=============================  ===============  ===============

P6's worst setup path is a context input, ``ctx_rd_data[76]`` into the
context hold register, which the register-to-register budget with the top
leaves 293 ps, as in P5. Its worst hold is ``pcfg_wr_data[23]`` into the settings copy in shift at FF.
The read pointers and flush pointers stand at x 70 to 80 um, beside the
FIFO fences, and the spare groups at x 131 to 227 um
(specification, section 8.4).

5 Top on P6's views, R34
========================

The top is laid out again from the patched RTL on P6's views, with the
flow of R33. Four layouts came before R34, each stopped at its first
failing check:

* R34a: the ECO stage's hold repair put a BUFx2 on bit 4 of lane A of
  every port. In shift at FF that pin met hold by 15.9 ps against the
  stage's 16 ps margin, since P6's view asks 46.7 ps of hold there against
  P5e's 22.5 ps. The lane ports abut their partition pins with no top wire,
  so the eight buffers stood on the partition edge, and sign-off's routing
  check found over 150 shorts and spacing markers in 14 rules between them
  and the partitions' pins. The lane nets are now held from every repair
  of the top (``hold_lane_nets``); the partition times the lane window at
  its pin, and the pin meets hold by +15.9 ps in the router's view.
* R34b: flat core_clk skew across both levels read 103.5 ps at SS against
  the specification's 100 ps (Chixoy-TDEC specification, section 9.1). The
  top's own registers spread from 377.8 ps (the status counters) to
  481.3 ps (port 4's spine registers). Eight of the 20 register files had
  been hung on one tap net of the register tree, whose buffer then drove ten
  loads and 60 fF, and the spine registers below it came about 35 ps after
  the mean. A tap net now feeds at most two files, and the next nearest net
  takes the rest; the spread of the top's registers in the router's view
  fell from 106.3 to 94.2 ps.
* R34c: sign-off's slew check read 339 ps against 320 ps at the input of
  the root clock mux's select inverter, on the ``scan_mode`` tree, which is
  held by case analysis in both modes. The ECO sized that tree's drivers
  only where a pin broke the limit before its routing and last repair,
  which then lengthened the 211 um net. The ECO now sizes every pin of the
  ``scan_mode`` and ``scan_en`` trees down to 270 ps, and the pin reads
  267 ps.
* R34d: flat shift read 80.6 ps of scan_clk skew into the top at FF
  against the budget of 70 ps (specification, section 9.3). The scan_clk
  tree's loop had stopped at three root buffers, +9.5 ps of offset at FF on
  the placement's estimate, within R33's window of +8 to +22 ps; the top's
  wider register spread leaves less room above. The window is now -14 to
  0 ps, and the loop stops at two buffers, -5.5 ps at FF.

The hand-off's read-back of R34b stopped on a timer warning that
``u_port7/scan_in[0]`` and ``scan_in[1]`` switch as one in func: the top's
chains into port 7 end on two spine registers of the spare context field,
whose inputs the partition holds at zero. The read-back takes that warning,
for the scan inputs of a partition, as it takes the others of the spare
field.

The figures of R34 on P6 are listed in the following table beside R33's on
P5e: sign-off with ``--record``, flat timing (``make check-flat``) and the
scan enable run. Setup and hold are at SS and at FF in the named mode.

=====================================  ======================  ======================
Figure                                 R33 on P5e              R34 on P6
=====================================  ======================  ======================
verdict                                OPEN, 27 passed         OPEN, 27 passed
top setup, sign-off                    +30.2 ps                +0.8 ps at a lockup
                                                               latch that borrows;
                                                               +14.2 ps at registers
top hold, sign-off                     +5.5 ps (shift, FF)     +7.4 ps (shift, FF)
flat setup at SS, registers            +21.0 ps                +7.4 ps (map6_ready)
flat hold, func SS / FF                +36.3 / +11.1 ps        +28.1 / +10.3 ps
flat shift hold SS / FF                +36.3 / +6.1 ps         +28.1 / +8.2 ps
core_clk insertion / skew at SS        497.9 / 70.2 ps         466.8 / 89.6 ps
core_clk skew at FF                    52.9 ps                 66.2 ps
scan_clk insertion SS / FF             677.6 / 429.8 ps        661.9 / 412.0 ps
scan_clk skew into top SS / FF         44.6 / 67.6 ps          35.8 / 64.8 ps
scan_clk skew from top SS / FF         97.0 / 21.5 ps          128.2 / 40.3 ps
top mean less block mean SS / FF       -24.8 / +20.2 ps        -34.6 / +12.5 ps
IR drop                                1.785%                  1.784%
power at the workload                  430.0 mW                430.7 mW
cell area, own                         5,459.4 um2             5,436.5 um2
placed cells, own                      40,545                  40,076
hold cells, own                        1,700                   1,090
=====================================  ======================  ======================

Setup at SS lost about 15 ps on ``map_ready``: P6's view asks 155 ps of
setup at that pin where P5e's asked 138 ps, and the top's BUFx2 at each
ready pin stays. The view correlation check fails on the same classes as on
R33, with the figures in ``signoff/pending``, and the hand-off reads back in
both modes with 5,352 partition pin checks each way in shift.

6 Left open
===========

* No release run was made of P6 and R34.
* The partition's own mutant run leaves two survivors, a marker lock run
  bit inverted at its clear and a context hold load stuck at 0. The same two
  survive on P5e's configuration at commit 12e6029, so they predate this
  change; no test covers them yet.
* Thin margins: flat setup +7.4 ps at SS, flat shift hold +8.2 ps at FF,
  top hold +7.4 ps, and scan_clk skew into the top 64.8 ps against 70 ps.
