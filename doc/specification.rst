.. ============================================================================
.. specification.rst : design, floorplan and clocking of Chixoy-TDEC
.. ============================================================================

=========================
Chixoy-TDEC specification
=========================

1 Design
========

Chixoy-TDEC is an eight-port 256b/257b transcoding decoder on ASAP7 at
1.0625 GHz. It sits between eight Reed-Solomon decoders and an ODUflex mapper
and carries 3.2 Tb/s. Each port takes two lanes of 257b blocks and returns up
to eight descrambled 66b blocks per core cycle, so the block sustains 16
blocks per cycle. What is seen at the ports and registers is given in the
Chixoy-TDEC interface document, and this document does not repeat it.

The design has two levels. The port partition ``tdec_port`` is hardened once
and placed eight times as ``u_port0`` to ``u_port7`` with no parameter
override. The top ``tdec_top`` holds the spine logic, the channel map, the
configuration decoder, the counter sweep and all 20 SRAM macros:

* sixteen 32x46 register files, two per port, holding one 92-bit context word
  per channel,
* four 128x64 register files holding the four 64-bit counters of the 128
  channels.

2 Clocks, resets and modes
==========================

The block has 18 clocks and two modes. The clocks are listed in the following
table.

=================  ==========  =====  ============================================
SDC clock          Source      Mode   Relation
=================  ==========  =====  ============================================
core_clk           core_clk    func   every port pipeline and the top
lane_fclk0 to 15   lane_fclk   func   asynchronous to core_clk and to each other
scan_clk           scan_clk    shift  shift only, through the root mux of every
                                      tree
=================  ==========  =====  ============================================

The period of 0.941 ns covers 1.0625 GHz and the fastest lane clock at
+100 ppm (0.94108 ns). Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV on cells and nets and 10% on the SRAMs, which have a
typical view only. Setup uncertainty is 28 ps and hold uncertainty 10 ps.

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in the domain it resets (``tdec_reset_sync``). Every
other register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset, and datapath registers that need no reset have none. A
partition synchronizes its own copies of ``rst_n`` and of its two lane resets,
and the top synchronizes ``rst_n`` for its own logic. A lane FIFO is held empty
while either of its domains is in reset, and the core side sees the lane reset
through a synchronizer into ``core_clk``.

In shift mode ``scan_mode`` and ``scan_en`` are 1. ``scan_mode`` drives the
select of the root mux of every tree (``tdec_clock_mux``), which then passes
``scan_clk``, and of every reset bypass mux, which then passes the domain's
reset straight from its pin past the synchronizer. ``scan_en`` drives the
scan enable of every scan flop and the test enable of every clock gate.
Capture uses the functional clocks and is timed in func mode.

The root muxes are AND-OR cells with no glitch-free stop, so ``scan_mode`` may
change only while ``scan_clk``, ``core_clk`` and every ``lane_fclk`` are low
at the block pins. The lane clocks are forwarded by the decoders, so the chip
must stop them around every change of ``scan_mode``. The first edge of any
clock after a change of ``scan_en`` or ``scan_mode`` must wait for the latest
arrival of that pin at its loads, and a change must wait after the last
``scan_clk`` edge for the hold time at its loads, both given in the
integration notes from the run of section 11.

Shift is timed across the partition pins as well as inside each level. The
top distributes ``scan_clk`` to the partitions' ``scan_clk`` pins and to its
own root mux on a tree of its own (section 9.3), and each partition's timing
view carries the arcs of both modes. In func mode ``scan_clk`` is held low,
and in shift mode ``core_clk`` and every ``lane_fclk`` are held low.

3 Port datapath
===============

The units of a port are listed in data-flow order, from the west edge to the
east edge, in the following table.

===================  ===========================================================
Unit                 Function
===================  ===========================================================
lane capture         264 flops per lane on the lane clock, in a column at the
                     west edge
crossing FIFO        LANE_FIFO_DEPTH entries of 264 bits per lane, Gray-coded
                     pointers through two-flop synchronizers, each moving one
                     entry at an edge of its own clock (section 12)
holding register     two words per lane on core_clk, so that a lane never waits
                     for its partner to free a FIFO slot
pair read            takes one block from each holding register, checks cws and
                     chan, runs the resync
context              requests the channel's context, forwards updates still in
                     flight, writes the updated context back
marker lock          lock, count and removal on the raw 257b blocks
descrambler          x^58 + x^39 + 1 on the 257b block (Clause 119 framing) or on
                     the rebuilt payload stream (Clause 91 framing)
header check         header bit, flags and kept type nibble
expansion crossbar   four 66b blocks from each 257b block, 528 bits per cycle
counter deltas       10-bit deltas per channel and counter, handed to the sweep
output               two-entry skid buffer and the map_* registers at the east
                     edge
===================  ===========================================================

The module ``tdec_lane_front`` holds the lane capture, both FIFOs, the lane
synchronizers, the holding registers, the pair read and the resync. It hands
the pipeline one pair at a time with a flag on the first pair after a resync
or a reset.

The pipeline from the pair read to the skid buffer advances as one. The stall
is the skid buffer's registered almost-full state, and it gates the stage
clocks through ``tdec_clock_gate``. ``map_ready`` is the only partition input
that is not registered on arrival, because a registered ready would lose one
beat and repeat the next. The context and counter interface registers, the
delta registers and the context response hold buffer run on the ungated
clock, and every request, write-back and counter event is qualified by the
advance enable. The hold buffer has one entry for each request that can be in
flight during a stall (four) and one for the pair in the update stage.

4 Context round trip
====================

The specification allows 6 core cycles from the port's request register
to its response register. The design uses 4, as shown in the following table.

=====  ===============================================  ==================
Edge   Register                                         Place
=====  ===============================================  ==================
0      request, ctx_rd_valid and ctx_rd_chan            port, south edge
1      spine request register                           spine, beside the
                                                        port's macros
2      macro read address sample                        macro
3      spine response register, with the channel map    spine
       entry
4      response, ctx_rd_data and ctx_rd_map             port, south edge
=====  ===============================================  ==================

The port is hardened once, so its read latency (4 edges) and write latency
(2 edges, from ``ctx_wr_*`` through the spine write register to the macro
write) are fixed in its RTL, and the spine meets them exactly. The two spare
cycles are a margin for a redesign of the port and are not the spine's to
take. One extra spine read stage would pair every block with the context of
the pair before it.

The forwarding window follows from these latencies. A pair's context arrives
at edge 4, the lock and descrambler update takes one stage, and the write-back
register loads at edge 5, five advance steps after the request. The macro then
writes at edge 7. A pair issued ``k`` steps later samples the macro at edge
``k + 2``, and a sample at the edge of the write returns the old data, so the
pair reads stale data for ``k + 2 <= 7``, that is for ``k`` = 1 to 5. The port
therefore compares the channel of every response with the write-backs of the
five pairs before it and uses the newest match. Requests and write-backs are
both issued only on advance, so the window counts advance steps and holds
through a stall. The channel pattern A, B, C, D, E, A exposes a window one
short, and A, B, C, D, E, F, A a spine write stage too many.

The macro's clock-to-output is 218 ps (240 ps with the 10% derate), which
leaves about 640 ps from edge 2 to edge 3 for the wire to the spine response
register and the channel map mux.

5 Counters and configuration
============================

The four 128x64 macros hold the corr, uncorr, hdr and loss counters, indexed by
``{port, chan}``. The sweep visits one row per cycle, takes the selected port's
deltas and adds them with one read-modify-write in each macro. A counter read
takes the macro read port for one cycle and the visit waits. At most one
counter read is taken every two cycles, so a sweep period is at most 256
cycles. In that time a channel can see at most 512 invalid headers (two blocks
per cycle), and fewer of every other event, so 10-bit deltas never wrap.

A read of a row whose write-back is still in flight is forwarded from the
write-back. A CLEAR sets one of 512 pending-clear bits, and the next visit of
the row writes the deltas alone. The clear therefore never competes for the
write port and is never undone by a write-back already in flight. The pending
bit masks the stored value for reads.

The configuration decoder takes one packet at a time from ``cfg_in_*``
through a skid buffer, checks the whole address range against the header
before any side effect, and answers on ``cfg_out_*``. The channel map lives in
the spine, one slice of 16 entries beside each port, so the response register
at edge 3 takes the entry with the macro data. Settings writes are forwarded to
every port on ``pcfg_wr_*`` in the cycle after they commit.

6 Interfaces
============

The top's ports, by edge, are listed in the following table. The names and
bit layouts are given in the interface document.

======  ==============================================================  ======
Edge    Ports                                                           Pins
======  ==============================================================  ======
West    lane_fclk[15:0], lane_rst_n[15:0] and the lane{k}_* inputs,      4,256
        lanes 0 to 15 from the south
East    map{p}_* for ports 0 to 7 from the south, and core_clk at        4,313
        mid-height between ports 3 and 4
South   rst_n, cfg_in_*, cfg_out_*, scan_clk, scan_mode, scan_en,          106
        scan_in[15:0], scan_out[15:0]
======  ==============================================================  ======

The partition's pins, by edge, are listed in the following table. The density
is given at the height of the first synthesis (47.52 um), against every second
track of the two pin layers.

======  ==========================================  ====  =========  ============
Edge    Pins                                        Pins  Layers     Density
======  ==========================================  ====  =========  ============
West    lane0_*, lane1_*, lane_fclk, lane_rst_n     532   M4, M6     11.2 per um
                                                                     of 18.2
East    map_*                                       539   M4, M6     11.3 per um
                                                                     of 18.2
South   ctx_*, cnt_*, pcfg_*, pstat_*, within 40    296   M3, M5     7.4 per um
        um of the east end                                           of 24.3
South   core_clk, rst_n and the scan pins, at the   9     M5
        middle
======  ==========================================  ====  =========  ============

The lane pins of a partition sit at the heights of the top's lane pins, so each
lane meets its partition with no top wire. The ``ctx_*``, ``cnt_*``,
``pcfg_*`` and ``pstat_*`` pins (205, 45, 38 and 8) are too many to share the
east edge with the map pins, so they sit on the south edge next to the spine.
Port 0 then faces the south strip and ports 1 to 7 face the channels below
them. On the north edge they would face the outline for port 7.

7 Constraints
=============

Every port is constrained with both ``-min`` and ``-max``, as the reference
page "I/O timing constraints in SDC syntax" explains in its section on always
using min and max together. Every input is driven by BUFx4_ASAP7_75t_R and every
output drives 4 fF. The port budgets of the top are listed in the following
table.

============  =====  ==============================  ===============  ===============
Interface     Mode   Reference                       Input delay      Output delay
============  =====  ==============================  ===============  ===============
lane{k}_*     func   lane_fclk{k} edge at the pin    0 to 0.350 ns
map{p}_*      func   mean core_clk arrival           0 to 0.420 ns    0 to 0.420 ns
cfg_*         func   mean core_clk arrival           0 to 0.380 ns    0 to 0.380 ns
scan_in/out   func   mean core_clk arrival           0 to 0.100 ns    0 to 0.100 ns
every port    shift  mean scan_clk arrival           0 to 3.0 ns      0 to 3.0 ns
============  =====  ==============================  ===============  ===============

The lanes are source-synchronous, so their window is counted from the lane
clock edge at the pin and the capture tree's insertion counts against it (see
the reference page's section on source-synchronous interfaces and
``set_max_delay``). The mapper and configuration interfaces are
system-synchronous and are written against the mean arrival of ``core_clk`` at
their registers. The scan pins carry no data in func mode and are constrained
only so that no endpoint is left open.

7.1 Reference of the port budgets
---------------------------------

The chip's mapper and configuration budgets count from the mean arrival of
``core_clk`` at all of the block's registers, the partitions' included, with
the chip's capture edge of an output taken early. Flat timing times them so.
The top's own SDC stands for the mean with one of its registers, and the
sign-off timer takes that register's late arrival as an output's capture
edge, which on R27 read outputs 51 to 55 ps kinder than flat timing at SS
(record "Top: hold cells and flat timing", section 5). The configuration
outputs' setup budgets at the top are therefore 60 ps harder (0.440 ns), and
the hand-off SDC carries them. The map outputs keep 0.420 ns, and flat timing
is their figure for the chip. Inputs agree in both analyses.

The partition's budgets follow from the top's and from the floorplan. They are
listed in the following table.

==========================  ==============================  ===============================
Pins                        Budget                          Reason
==========================  ==============================  ===============================
lane0_*, lane1_*            0 to 0.350 ns at the pin        pins abut the top's pins
map_*                       0 to 0.460 ns, both ways        420 ps at the top pin plus
                                                            40 ps across the spine
ctx_*, cnt_*, pcfg_*,       0 to 0.620 ns, both ways        of the 913 ps left after setup
pstat_*, scan_*                                             uncertainty, the top takes
                                                            620 ps for the spine and the
                                                            partition keeps 293 ps
==========================  ==============================  ===============================

Crossings between a lane clock and ``core_clk`` are bounded with
``set_max_delay -ignore_clock_latency`` of one destination period (0.941 ns)
and ``set_false_path -hold``, and carry no clock groups. FIFO words are read
only after the synchronized write pointer shows them, which takes at least one
more core cycle than the bound. The raw resets ``rst_n`` and ``lane_rst_n``
are bounded the same way from their pins. No multicycle or false path inside
one clock is written.

8 Floorplan
===========

8.1 Outline
-----------

The eight partitions form one column against the west edge, port 0 at the
south, with a channel of width ``c`` between neighbours. The spine of width
``s`` runs north-south between the column and the east edge, and the south
strip of height ``t`` lies below the column. The block's outline was frozen
with the RTL (section 16) at 143,943 um2 and must be twice as tall as wide
(1.98 to 2.02). With partition height ``h`` and width ``w``, the outline is
``8h + 7c + t`` tall and ``w + s`` wide::

   H = 8h + 7c + t,   W = sqrt(143,943 / 2),   H = 2 W
   w h = A = final cell area / 0.54
   s = 143,943 / H - w

The partition height follows from the outline alone, rounded down to whole
rows of 0.27 um. The partition's core holds its expected final cell area at
54% utilization, and the spine takes the rest of the outline's width, which
must be at least the planned 24.03 um. The fixed sizes are the following:

* ``c`` = 8.1 um (30 rows), 8.28 um once each partition stands on the pin
  grid below. At the spine each channel carries the 296 context, sweep,
  settings and status wires of the partition above it, and the clock, reset
  and scan wires of its middle, about 306 in all. M2, M4 and M6 give 64
  horizontal tracks per um, so 8.1 um is used to 60%. The specification
  allows up to 12 um.
* ``s`` at least 24.03 um. It holds two 32x46 macros side by side for each
  port (6.08 um wide each, 2 um halos and a 4.05 um gap) and a 5 um column of
  spine registers and channel map next to the partition.
* ``t`` = 38.784 um, an upright 128x64 macro (33.6 um) with its halos and the
  1.08 um margin, rounded up to the pin grid. Turned on its side a macro
  leaves its 0.024 um M4 pin squares across the M4 tracks, and the router
  reached none of its pins in any turned orientation, so the macros stand
  upright as the kit draws them, in one row with halos of 2 um, with the
  configuration and sweep logic beside and above them.

A partition's M4 and M6 pins lie on its own tracks, and the top's router
reaches them only where they also lie on the top's, so the strip and every
partition pitch are rounded up to 0.192 um, a multiple of both pitches. Each
partition also has a 0.54 um ring between its core and its edge, so its
outline is 1.08 um larger in each direction than its core.

The expected final area is the synthesized cell area with every register
counted as its scan flop, grown 6% for port buffers and repair and 3.5% for
the clock trees and hold cells. The second figure was 5% while the lane trees
spread over the whole FIFO (section 9.2). The sizes at the frozen RTL are
listed in the following table, from the floorplan of run P4.

==============================  ======================
Quantity                        Frozen RTL, run P4
==============================  ======================
cell area, synthesis            5,569 um2
scan flops, extra area          809 um2
expected final area             6,997 um2
partition core (A)              12,959 um2
h, partition core               200 rows, 54.00 um
w, partition core               239.98 um
partition outline               241.056 by 55.080 um
spine                           26.784 um
top outline                     267.840 by 537.384 um
height over width               2.006
outline area                    143,933 um2
==============================  ======================

The outline froze with the RTL, so the core keeps the width fitted here
(4,444 sites) when a later netlist would fit another, and such a netlist,
or the spare cells of section 8.4, moves only the utilization.

8.2 Macros and pins
-------------------

Each port's two 32x46 macros stand at the south end of that port's slice of
the spine, next to its context pins, with their pins facing west. The mapper
outputs cross the spine on M6 over the macros, which block M1 to M4, and on M4
beside them. The four 128x64 macros stand upright in one row along the south edge
with their pins facing west. The configuration, reset and scan pins of the top sit
on the south edge east of that row.

8.3 M7 reserve
--------------

Partitions route M1 to M6 and the top routes to M7. A third of the M7 tracks
stays free across the whole outline for the chip's line-side buses, as
routing blockages of 3.2 um width every 9.6 um, the first at the west edge.
Each stripe covers 50 of every 150 M7 tracks (0.064 um pitch). The share is
exactly one third where the width is a multiple of 9.6 um and otherwise
depends on the last stripe, so it is measured at the final width. At 267.84 um
there are 28 stripes, 89.6 um or 33.5% of the width, just above a third. The
top's straps and signals both keep out of the stripes.

8.4 Spare cells of the partition
--------------------------------

The partition carries five groups of spare cells, so that a late functional
fix can be made in metal alone. Each group stands beside the logic that such
a fix is most likely to change, at the mean location of its anchor cells,
which are found by the names of their registers or nets. The groups are
listed in the following table, with their place in run P6.

========  ==================================  ================================  ==========  ============================
Group     Anchor cells                        Kinds and counts                  Place (um)  Sized for
========  ==================================  ================================  ==========  ============================
lock      on ``u_pipe.u_lock.count[*]``,      LVT: INVx1 35, NAND2x1 3,         x 213-218,  the 18-bit compare
          ``spacing_last[*]`` and ``wrap_a``  NOR2x1 3, AOI21x1 8, OAI21x1 7,   y 9-13      ``count >= spacing_last``
          (117 cells)                         AOI22x1 5, OAI22x1 9, AO22x1 9,               (design review, R3-4) and
                                              XOR2x1 2, XNOR2x1 2, BUFx2 2,                 one 3-bit threshold compare
                                              SDFHx1 2 (87)
settings  ``u_pipe.u_settings.*`` (348)       INVx1 8, NAND2x1 3, NOR2x1 2,     x 178-180,  a 3-bit threshold decode and
                                              AOI21x1 3, OAI21x1 2, AOI22x1 3,  y 10-13     two load enables
                                              OAI22x1 1, AO22x1 2, XOR2x1 1,
                                              XNOR2x1 1, BUFx2 1, SDFHx1 3
                                              (30)
deltas    ``u_pipe.u_deltas.*`` (685)         INVx1 7, NAND2x1 7, NOR2x1 3,     x 219-222,  two counter bits and a load
                                              AOI21x1 1, OAI21x1 1, AOI22x1 2,  y 33-36     enable
                                              AO22x1 3, XOR2x1 2, XNOR2x1 1,
                                              BUFx2 1, SDFHx1 4 (32)
status    ``u_front.pstat_*``,                INVx1 4, NAND2x1 4, NOR2x1 2,     x 131-133,  a counter bit and a load
          ``u_front.drop_backlog*`` (18)      AOI21x1 1, OAI21x1 1, AOI22x1 2,  y 8-11      enable
                                              AO22x1 2, XOR2x1 1, XNOR2x1 1,
                                              BUFx2 1, SDFHx1 3 (22)
skid      ``u_pipe.u_skid.control*``,         INVx1 3, NAND2x1 3, NOR2x1 2,     x 225-227,  two load enables on the skid
          ``u_pipe.u_skid.valid*`` (10)       AOI21x1 1, OAI21x1 1, AOI22x1 3,  y 44-46     control
                                              AO22x1 1, XOR2x1 1, BUFx2 1,
                                              SDFHx1 3 (19)
========  ==================================  ================================  ==========  ============================

The counts follow from the cones of the candidate fixes, each synthesized
alone onto the spare kinds for area (``make spare-cones``). The kit has no
MUX2, so a select is built from AO22 and an inverter. The cones are listed in
the following table.

==========================================  ===  =====  ====  =====  =====  =====  =====  ====  ====  =====
Cone                                        INV  NAND2  NOR2  AOI21  OAI21  AOI22  OAI22  AO22  Flop  Total
==========================================  ===  =====  ====  =====  =====  =====  =====  ====  ====  =====
18-bit magnitude compare                    24   0      2     4      4      4      7      6     0     51
3-bit threshold compare                     4    0      0     2      1      0      0      1     0     8
counter bit with enable and clear           2    2      1     0      0      0      0      1     1     7
load enable with one more term              1    1      0     0      0      1      0      0     1     4
==========================================  ===  =====  ====  =====  =====  =====  =====  ====  ====  =====

A group holds the sum of its cones with each kind grown by a quarter and
rounded up, and one or two cells of each kind that the mapping for area left
out (XOR2 and XNOR2 for a compare bit or a counter bit mapped by hand, BUFx2
for a long tap). The lock's group is LVT because its compare lies on the
pair's one-cycle lock path (section 3), where the worst path to the
write-back register keeps about 70 ps at SS. The others are RVT and x1,
which is enough where their registers keep 70 ps or more at SS (P5).

Every input of a spare gate is tied low through TIELOx1 cells, eight pins to
each, and every output is left open. Gates, ties and tie nets are
``dont_touch``, so that no repair takes them, and a fix must release the
cells and tie nets that it rewires. The spare flops are SDFHx1, the scan twin
of DFFHQNx1, because every register of the partition is a scan flop. They
hang on the ``core_clk`` root net behind ``u_core_clock.u_select`` and stay
free, so that the tree builder reaches their clock pins. Their test enable is
on ``scan_en``, and the stitching takes them into the chains with the other
core flops (5,553 flops a chain). A flop that a fix puts to use is then
tested with no change to the chains, and the floorplan check, which wants
every flop to be a scan flop on a chain, holds unchanged.

The spares add 190 cells (22.2 um2) and 54 ties (2.4 um2), 0.19% of the
core. The core keeps the 4,444 sites fitted to the frozen RTL's netlist
(section 8.1), so the spares and the kept nets below move only its
utilization, from 53.9% in P4 to 54.1% in P5.

A fix in the marker lock taps the inputs of its count compare. Synthesis
keeps the lock's wires (``set_dont_touch`` on ``u_pipe.u_lock``), because the
spacing after the profile select has no name outside the lock, and gives
``wrap_a`` a driver of its own. Placement then holds the drivers of these nets
as built, and repair may buffer the nets themselves. The nets have the same
names in the synthesized and the routed netlist, as listed in the following
table.

====================================  =============================  ======================================
Net                                   Signal                         Driver in P5
====================================  =============================  ======================================
``u_pipe.u_lock.count[17:0]``         the channel's count after the  NAND2x1 (forwarding select); 15 of
                                      context forwarding             the 18 nets also feed repair buffers
                                                                     or inverters
``u_pipe.u_lock.spacing_last[17:0]``  spacing_last of the channel's  INVx1 (profile select)
                                      profile
``u_pipe.u_lock.wrap_a``              ``count == spacing_last``      ``_50412_`` (AND5x1_ASAP7_75t_L), read
                                                                     by one gate
====================================  =============================  ======================================

A repair inverter may stand behind a named net, so a fix taps the named net
itself. The fix of design review R3-4 replaces the driver of ``wrap_a`` with the
magnitude compare built from the lock's group. The kept wires cost synthesis
0.8 um2 (5,569.7 um2 against 5,568.9 um2). On P5 the lock's worst path to the
write-back register keeps +70.4 ps at SS, against +60.7 ps in P4.

8.5 Spare cells of the top
--------------------------

The top's base layout carries 186 spare cells in twelve groups, each beside
the registers of a region of the top's own logic that a late fix is most
likely to touch: the configuration decoder, the settings, the channel map of
each spine port, the status counters and the counter sweep. Every cell is RVT
at the smallest drive that the kit offers (BUFx2 for the buffer), so that it
loads little when a fix takes it. NAND2, NOR2, AOI21, OAI21, AOI22 and OAI22
build logic of either polarity, XOR2 and XNOR2 compares and counter bits, and
AO22 a mux, since the kit has no MUX2 (an AO22 with an INV on its select). The
flops serve a new register or state bit.

The groups are listed in the following table. The anchor registers are found
by name in the synthesized netlist, and each group is placed at their mean
location after global placement and legalized with the rest of the top.

==========  ===========================  ============================  ======================================
Group       Anchor registers             Kinds and counts              Fix sized for
==========  ===========================  ============================  ======================================
decoder     ``u_cfg_decoder``: state_q,  5 NAND2, 2 NOR2, 5 INV,       an 8-bit address decode term joined
            op_q, count_q, addr_q,       1 each of AOI21, OAI21,       into the range check (5 NAND2, 2 NOR2,
            status_q, region_q           AOI22, OAI22, AO22, XOR2,     4 INV, AOI21), a new target strobe and
                                         XNOR2 and BUF, 2 flops: 22    its state bit (AOI22, 2 flops), a reply
                                                                       field bit (AO22, INV) and one compare
                                                                       bit (XOR2)
settings    every ``u_settings``         2 NAND2, 1 NOR2, 3 INV,       a decode of the 4-bit settings address
            register                     4 AO22, 1 each of AOI21,      for one more field (2 NAND2, NOR2,
                                         OAI21, AOI22, OAI22, XOR2,    2 INV, AOI21), a 4-bit field correction
                                         XNOR2 and BUF, 2 flops: 19    (4 AO22, INV), an enable on the
                                                                       broadcast (AOI22), two field bits
                                                                       (2 flops) and one compare bit (XOR2)
map0 to     ``g_spine[p].u_spine``:      2 NAND2, 1 NOR2, 2 INV,       a 4-bit compare of a map entry field
map7        map_entry, map_wr_*,         2 XOR2, 2 XNOR2, 1 each of    (2 XOR2, 2 XNOR2, 2 NAND2, NOR2), an
            map_rd_*                     AOI21, OAI21 and AO22,        enable on the entry write (AOI21, INV),
                                         1 flop: 13 in each            a mux bit (AO22, INV) and one new bit
                                                                       (flop)
status      every ``u_status``           3 NAND2, 2 NOR2, 3 INV,       the clear term of one counter (5-bit
            register                     2 AO22, 1 each of AOI21,      decode: 2 NAND2, 2 NOR2, 3 INV, AOI21),
                                         OAI21, AOI22, OAI22, XOR2,    its counter bit with the clear (XOR2,
                                         XNOR2 and BUF, 2 flops: 19    NAND2, AO22), a count enable (AOI22)
                                                                       and a new port status bit, registered
                                                                       on arrival and in the read data
                                                                       (2 flops, AO22)
sweep       ``u_cnt_sweep``:             4 NAND2, 2 NOR2, 1 INV,       a 7-bit compare of the write-back row
            write_row_q, write_valid_q,  3 XOR2, 4 XNOR2, 1 each of    with a slot's row joined into a
            previous_hit_q               AOI21, OAI21, AOI22, OAI22,   forwarding hit (4 XNOR2, 3 XOR2,
                                         AO22 and BUF, 2 flops: 22     4 NAND2, 2 NOR2, AOI21), a forwarding
                                                                       mux bit (AO22, INV) and the hit staged
                                                                       one more cycle (AOI22, 2 flops)
==========  ===========================  ============================  ======================================

Each count is the cone of its fix, from a few rules: a decode of n bits
against a constant takes n - 1 two-input gates and an INV for each bit of the
other polarity, a compare of two n-bit fields takes n XOR2 or XNOR2 and n - 1
two-input gates, a counter bit an XOR2 and a NAND2, and a mux bit an AO22 and
the INV on its select. Where the cone joins existing logic, the gate of the
other polarity stands beside it (OAI21 with AOI21, OAI22 with AOI22, XNOR2
with XOR2), because the polarity of the net that the fix meets is not known in
advance. A group that may carry a long new net holds one BUFx2. The map fix is
made in every spine port, so each port has a group of its own. A fix that
repeats in each of the 24 status counters or across the 64-bit sums of the
sweep is beyond any spare group and needs the base layers.

Every spare input is tied low on the group's own tie cells, and every output
is left open. The gates, the tie cells and their nets are dont_touch, so that no
repair takes them. The spare flops hang on the root clock mux's output like
every top register, so the tree builder clocks them. They are made scan flops
(SDFHx1) when the chains are stitched and take their place in the chains with
the others, so that a flop that a fix takes still shifts and no chain
changes. A fix lifts dont_touch from the cells that it takes and from their
tie net, moves their inputs onto its own nets and connects their outputs, in
metal alone.

The status counters lie in the channels above ports 1 and 2, and the settings
around the north-east corner of port 0, so the means of those two regions fall
on a partition, and the legalizer takes their groups to the nearest free rows.
In run R32 the spares and their 56 tie cells take 27.7 um2, about 0.5% of the
top's own cell area.

9 Clock trees
=============

9.1 core_clk
------------

The ``core_clk`` pin sits at mid-height on the east edge, in the channel
between ports 3 and 4. The trunk runs north and south along the spine on M7
between the reserved stripes, so no partition pin is more than about 200 um
of trunk from the root. Branches run west along the channels (and the south
strip for port 0) to each partition's clock pin at the middle of its south
edge, and are balanced with wire so that the match holds at FF as well as SS.
The insertion budget of 595 ps from the block pin is planned as 250 ps in the
top and 250 ps inside a partition.

The top's own registers (spine, channel map, configuration and sweep) are
aligned with the registers inside the partitions, not with the partition pins,
because the context, sweep and settings paths run register to register across
the boundary and their 620/293 ps split assumes both ends at the mean arrival.
Aligned with the pins, the top's registers would be about 250 ps early, which
would take that much from every port-to-spine path. Their branches therefore
carry a delay of the partition's internal insertion, built from the same
buffer types as the partition's tree so that it tracks between SS and FF. The
skew budget across the hierarchy is given in the following table.

==================================================  ======  ======
Part                                                SS      FF
==================================================  ======  ======
partition pins, spread along the trunk              30 ps   20 ps
registers inside one partition                      50 ps   30 ps
top's registers against the partitions' mean        20 ps   20 ps
internal latency
total, against a limit of 100 ps                    100 ps  70 ps
==================================================  ======  ======

The mapper and configuration registers must also lie within 30 ps of the mean
arrival, because the port budgets count from it.

Both levels build their trees from LVT buffers, and the top's from BUFx8 and
up. The root buffer that the tree builder puts between a partition's clock
pin and its root mux is taken out, since it only delays every register. With
RVT buffers down to BUFx4 the top's trunk took 366 ps to the partition pins
(R17). The tree of run R22 on P4 is broken down in the following table, from
the flow's figures on extracted wires at SS, against the plan of 250 ps in
the top and 250 ps in a partition.

==================================================  ==========  ==========
Part                                                Plan        R22 on P4
==================================================  ==========  ==========
block pin to the partition pins (trunk and branch)  250 ps      207 to 216 ps
partition pin to its registers (P4's own tree)      250 ps      200 ps
block pin to the partitions' registers              500 ps      407 to 416 ps
block pin to the top's registers                    500 ps      357 to 419 ps
==================================================  ==========  ==========

Flat timing with the late derate gives about 455 ps of insertion at SS, so
the budget keeps about 140 ps. The top's registers stand about 25 ps before
the partitions' mean, a little over the plan's 20 ps, because the top's own
register tree spreads by about 60 ps.

9.2 Lane trees
--------------

Each lane tree is built from its partition pin, which sits at the middle of
that lane's half of the west edge, and the root mux is driven straight from
the pin. The 264 capture flops stand in a column beside the lane's pins, and
the lane's FIFO storage with its 6:1 read multiplexers in a fence right
behind the column, so that the tree's 1,872 sinks lie within the west 70 um
of the partition. The plan is 150 ps insertion and 40 ps skew across the
capture flops at SS, against limits of 350 ps and 80 ps. The insertion falls
to about 85 ps at FF.

Without the fence the placer spread each FIFO over 90 um toward its readers,
and the trees reached 167 and 190 ps at SS (100 and 115 ps at FF). The hold
padding follows the FF insertion, so it took 1,911 delay cells (184 um2) on
the lane inputs. With the fence and the root buffer gone the trees reach
about 145 ps at SS and 83 ps at FF, and the padding is about 1,020 cells
(86 um2) in run P4. A fence around the storage alone left six wires a bit
crossing its edge to the multiplexers, which global routing could not
carry.

Hold on the lane inputs is fixed with delay cells on the data path inside the
partition. With insertion ``L``, 5% OCV, the window of 0 to 350 ps and the
capture flop's setup of about 35 ps at SS (hold about 0 ps at FF), the data
path ``d`` from the pin must satisfy:

* setup at SS: 350 + 1.05 d <= 941 + 0.95 L - 35 - 28, so d <= 638 ps at
  L = 150 ps,
* hold at FF: 0.95 d_FF >= 1.05 L_FF + 10, so d_FF >= 105 ps at L_FF = 85 ps.

Delay cells run about 2.0 to 2.1 times faster at FF than at SS, against about
1.8 times for the tree, so the FF floor is the binding one. In SS terms the
window is about 220 ps to 638 ps, and padded paths are kept between 230 ps and
620 ps for margin. The per-lane report gives the slack,
insertion and skew of every lane at SS and FF.

Each lane pin's port buffer stands inside the lane's FIFO fence, 2 um from
its east edge and at its pin's height, so that the wire out to the buffer
and back to the capture flop, about 120 um, carries part of the hold delay.
With the buffers at the pins the padding took 3,532 delay cells in all
against 1,954 (a trial on the P5 netlist). Left to legalization, the buffers
landed just past the fence edge, and once both fences ended at one width
the lane wires crossing that edge out and back overflowed global routing
there.

9.3 scan_clk
------------

``scan_clk`` enters on the south edge, east of the counter row. In shift it
clocks every register and latch of the block through the root muxes: the
top's mux beside the ``core_clk`` pin, and inside each partition the muxes of
its core tree and of its two lane trees, which the partition feeds from its
own ``scan_clk`` pin at the middle of its south edge. The top therefore drives
nine loads, the eight partition pins and the scan input of its root mux. It
does so with a tree of its own, built from the same LVT buffers as the trunk
of ``core_clk``, with branches along the channels to the partition pins. In
release 1.2 a repair pass buffered the net as a chain up the column, so the
partitions were reached 122 to 712 ps after the block pin, one after another,
and the top's registers 825 to 950 ps after it.

Shift is timed register to register across the boundary, so the tree is
balanced on the registers behind each load, not on the loads. The way from
each load to its registers is listed in the following table, from flat timing
of release 1.2 (R32 on P5e, sign-off's extraction, mean arrivals).

==================================================  ======  ======  =====
Part                                                SS      FF      Ratio
==================================================  ======  ======  =====
partition pin to its lane registers                 304 ps  163 ps  1.86
partition pin to its core registers                 355 ps  184 ps  1.93
partition pin to all of its registers (P)           337 ps  177 ps  1.91
top's mux input to the top's registers (T)          382 ps  243 ps  1.57
spread of one partition's registers                 64 ps   31 ps
spread of the top's registers                       80 ps   56 ps
==================================================  ======  ======  =====

The target for a partition pin is the mean over the partition's registers,
which the partition's view session writes beside each view. It is not the
midpoint of the view's early and late clock tree paths, whose early end is a
lockup latch. The partition's way runs through cells alone, while the top's
register tree carries the long wires of the spine, so the two scale
differently between the corners. To line up the means, the mux input must be
reached ``T - P`` before the partition pins, which is 45 ps at SS and 66 ps
at FF. A tree of cells gives its branches one ratio of about 1.9, so no tree
lines up both corners, and the offset ``o`` of the top's register mean from
the partitions' (positive when the top is later) is chosen within the window
that the crossing ends allow at each corner.

The shift ends that cross the boundary, and the hold margin that each would
keep if its launch and capture clocks arrived together, are listed in the
following table. The margins are taken from flat timing of release 1.2 in
shift, with the launch and capture latency taken back out of each end's
slack, so they carry that layout's derates and hold cells.

=========================================  ====================  ======  ======
Crossing end                               Launch to capture     SS      FF
=========================================  ====================  ======  ======
partition outputs into spine registers     partition to top      159 ps  74 ps
(context, status, sweep)
spine registers into partition inputs      top to partition      225 ps  110 ps
(context read, sweep select, settings)
map_ready into the partition skid buffer   port to partition     124 ps  59 ps
lane inputs into the capture flops         port to partition     226 ps  102 ps
reset removal in the partitions            port to partition     222 ps  105 ps
map outputs                                partition to port     183 ps  82 ps
scan_out ports                             partition to port     330 ps  155 ps
cfg inputs into the top's registers        port to top           165 ps  68 ps
scan_in into the top's first flops         port to top           202 ps  88 ps
reset removal at the top's synchronizer    port to top           200 ps  93 ps
cfg outputs                                top to port           197 ps  88 ps
partition scan_in behind the top's         top to partition      5 ns    5 ns
lockup latch
=========================================  ====================  ======  ======

Each top lockup latch stands beside the partition scan_in pin that it
drives and is open while the top's clock is low, so the chain hands over
with half a period of margin either way, and the latches are left out of
the budgets. A port counts from the mean arrival over every register, so a
port end is bounded by how far its register stands from the mean, and a
register to register end by the skew between its two registers. Each budget
is the least margin of its ends less 5%, taken per direction, since a top
that is early loads the ends from the top and a top that is late loads the
ends into it. The budgets are listed in the following table.

=====================================================  ======  ======
Budget                                                 SS      FF
=====================================================  ======  ======
latest top register less earliest partition register   151 ps  70 ps
latest partition register less earliest top register   214 ps  104 ps
a partition register after the mean                    118 ps  56 ps
a partition register before the mean                   174 ps  78 ps
a top register after the mean                          157 ps  64 ps
a top register before the mean                         187 ps  84 ps
spread of the partition pins on the tree               20 ps   20 ps
insertion from the block pin, latest register          800 ps  450 ps
=====================================================  ======  ======

The insertion bounds the clock path that two registers of a crossing end do
not share, on which the derates act. Release 1.2's pairs ran up to about
1,000 ps apart from the block pin at SS, so 800 ps keeps the derates' cost
within the margins above.

With the spreads of the first table and the pin spread, the two skew
budgets put ``o`` between -52 and +15 ps at FF and between -119 and +62 ps
at SS. The top's port ends narrow this further. Their budgets count from the
mean of every register of the block, but the top's sign-off and repair see
only the top's registers and count from their mean, which stands ``o`` away
at each corner. Where the two differ, the top pads an end that flat timing
finds met or leaves one that flat timing finds short. With ``o`` between
-60 and 0 ps at SS, every choice leaves about 55 ps of difference at one
corner or the other, and the layout takes it as about -25 ps at SS and
+20 ps at FF (R33), or -35 ps and +13 ps (R34). The top's shift constraints therefore make the hold
budget 20 ps harder at the inputs that its own registers capture and 30 ps
harder at the outputs that they launch, in the sessions that read the
partitions as views. Flat timing takes the budgets as they stand.

The top's scan_clk distribution is built in its clock tree stage. The
branch to the partitions is a tree balanced among the eight pins, the branch
to the mux a buffered run up the spine, and both start at buffers beside the
block pin. The mux branch is then given more root buffers, one at a time,
until the offset at FF on the placement's estimate lies between -14 and
0 ps. Each buffer moves it by about 15 ps at FF and 29 ps at SS. R33 aimed
at +8 to +22 ps and took two. The top's registers of R34 spread wider than
the first table's (flat core_clk skew across both levels 89 ps at SS, where
R33 read 70 ps), and at +9.5 ps flat skew into the top read 80.6 ps at FF
against its budget of 70 ps, so R34 aims lower and takes two as well.

10 Power grid
=============

The partition grid has M1 and M2 rails on every row and M5 and M6 straps on a
5.4 um pitch, with its supply pins on M6. The top adds M7 straps outside the
reserved stripes, connected to the partitions' M6 and to the M5 and M6 straps
of the spine and the strip. Each register file has M4 supply rails across
its full width. The top's M5 straps stop at a macro's halo, so every macro
gets M5 straps of its own on a 0.768 um pitch over its full height, clear of
its west pin column, joined to each M4 rail and to the M6 straps above.
Before that, the lower 32x46 macro of every port met the grid at one node and
dropped 5.48%. A register file's current then climbs to the M6 straps and
along them to the M7 straps, which stand 9.6 um apart with the macro's centre
under a reserved stripe between them. The top's M6 straps are therefore
0.16 um wide on a 2.64 um pitch. The pitch divides the ports' 63.36 um, so
that seven pairs cross every 16.8 um tall register file at the same height.
With M6 at 5.4 um the upper register file of each port dropped 2.34% (run
R19). At 2.7 um (R22) the straps fell at a different height in each port,
and the files crossed by six VDD straps dropped 2.02% against 1.79% for
those crossed by seven. At 2.64 um the worst file drops 1.78% on VDD and
1.79% on VSS (R27). A second M7 pair in the free gaps of the reserve crowded
the mouth of the channel between ports 1 and 2 with router markers twice
(R23, R25). The top's straps stop 1.08 um short of each partition, clear of
its M5 and M6 pins.

The static IR-drop limit of 3% is shared as 1% inside a partition and 2% in
the top, because the two drops add along the path from the top's M7 straps
to a partition's cells, and the top's grid feeds eight partitions and 20
macros along 537 um under the M7 reserve. The sum is the block's 3%, counted
from its M7 straps. The SRAMs are taken at 2 mW for a 32x46 and 4 mW for a
128x64 macro at full rate, 48 mW in all, and the cells at the activity of the
workload run. Sign-off's power analysis takes an upper 32x46 file at 7.85 mW
at the workload's activity (R24), about four times that figure, so the grid
above was sized on sign-off's drop and not on the plan's currents.

11 Scan
=======

Scan flops replace every register after the floorplan. Each partition has two
chains, from ``scan_in[1:0]`` to ``scan_out[1:0]``. The top stitches chain
``2p + c`` from ``scan_in[2p+c]`` through a sixteenth of its own flops and then
through partition ``p`` chain ``c`` to ``scan_out[2p+c]``, giving 16 chains.
The items that keep shift working are listed in the following table.

=====================  ==========================================================
Item                   Purpose
=====================  ==========================================================
lockup latch           after the last flop of a chain on one clock tree wherever
                       the chain crosses to another tree (lane, core or top)
scan_en buffer tree    its own tree from the south pin along the spine to every
                       partition, held by case analysis in both modes and timed
                       as data in a run of its own
reset bypass           in scan_mode each domain reset is the raw pin, so shifting
                       through a synchronizer resets nothing
clock-gate test        scan_en drives the test enable of every tdec_clock_gate,
enable                 so a 1 shifted into the stall flop closes no stage clock
=====================  ==========================================================

The scan shift simulation shifts an alternating pattern through all 16 chains
of the final netlist. It has no delays, so only timing shows skew.

Shift is timed at three places. Each level's sign-off times its own shift
ends with its shift constraints, the top's on the partition's views, which
carry the shift arcs from a session of the partition's shift constraints.
Flat timing joins both levels' netlists and extraction and times every shift
end with the top's shift constraints, which treat a scan flop's D input as
the partition's do. ``scan_en`` and ``scan_mode`` are held by case analysis
in both modes, so no mode times them. A separate flat run takes them as data
and gives their latest arrival at every scan enable, clock-gate test enable,
root mux select and reset bypass select, which the integration notes turn
into the tester's minimum time from a change of either pin to the next
``scan_clk`` edge.

12 Size
=======

The estimates are 25,000 cells for a partition and 15,000 for the top's own
logic, and the locked ceilings are twice these. The crossing FIFO moves the
size most, at 264 flops per entry per lane.

LANE_FIFO_DEPTH follows from the time until a slot can be written again at full
rate. A slot written at lane edge ``L`` is sampled by the first core edge after
it, a fraction ``phi`` of a cycle later, passes the second synchronizer stage
one cycle later, and is popped into the holding register at the next core edge,
``L + 2 + phi``. The read pointer returns in ``1 - phi`` to the first lane edge,
passes the second stage at ``L + 4``, and the slot can be written again at ``L +
5``. The reuse time is therefore 5 lane cycles.

Each lane pops into a holding buffer of two words, so the lane whose blocks
become visible one core edge before its partner's still pops at once, and the
reuse time stays at 5 lane cycles in every phase relation. With a single
holding word that lane popped a cycle later, and a synchronizer resolving a
cycle late then reused a slot 7 cycles after its write. In the lane bench with
a late-resolution window of 200 ps, a single holding word dropped blocks in 2
of 100 random phase relations and two words in none. A late resolution adds one
cycle to the crossing it delays, so the worst reuse time is 6 and depth 6 keeps
one cycle of margin over the 5-cycle steady state. Depth 5 still drops blocks
in 11 of 40 phase relations of 74% bursts with lane clocks 100 ppm apart, and
depth 4 at full rate in all of them.

A Gray code is safe through a two-flop synchronizer only if it changes in one
bit at a time, so each pointer moves by one entry at most at an edge of its
own clock while the side that samples it is out of reset. A flush, and the
core side out of service, drop every entry up to the synchronized write
pointer at once: a flush pointer on the core side takes that bound, and the
read pointer then drains the dropped entries one at each core edge without
passing them on, the head becoming visible once it has caught up. Until four
core cycles after the core side leaves reset, both pointers rest at zero,
which they took while the lane side was in reset too, so that a write pointer
from before the reset is never followed. Draining frees one entry a cycle, no
faster than a full-rate lane fills one, so a FIFO that overflowed at full rate
would go on with no spare entry. After an overflow the lane side therefore
takes the FIFO as full until it sees two entries free, which brings it back
to the margin of an unbroken stream. The lane front end bench checks every
crossing code for steps of more than one bit.

LANE_FIFO_DEPTH is 6, the only depth in the accepted range of 4 to 6 that
carries the full rate. The lane front end then holds about 4,800 flops per port
(per lane 264 capture, 1,584 storage and 528 holding flops, and about 50 for
control), with a 6:1 read multiplexer of 264 bits per lane. At this depth
synthesis gives 33,036 cells for a partition, of which 11,105 are registers, so
the estimate of 25,000 cells is corrected to about 33,000.

The placed cells of both levels are listed by kind in the following table,
from partition run P5, which the ECO P5e leaves unchanged in count, and the
top's runs R32 (release 1.2) and R31 (release 1.1, on P4) after their ECO
(``scripts/cell_kinds.tcl``). Taps and fill are left out of the totals, and
spare cells count with their tie cells. A hold cell is a delay cell that the
hold repair named; the repair's plain buffers count as port buffers on a
port's net and as logic elsewhere.

==================  ==================  ==================  ==================
Kind                tdec_port (P5)      tdec_top own (R32)  tdec_top own (R31)
==================  ==================  ==================  ==================
logic               21,683              18,565              18,737
registers           11,123              6,300               6,300
port buffers        1,317               4,386               4,348
repeaters           2,685               9,106               8,867
hold cells          1,984               1,955               2,210
clock tree          296                 325                 283
spares and ties     244                 242
total placed        39,332              40,879              40,745
==================  ==================  ==================  ==================

The block holds 8 x 39,332 + 40,879 = 355,535 placed cells in release 1.2
(355,769 in release 1.1 and 370,278 in release 1.0), against the statement's
estimate of about 215,000 (eight partitions of 25,000 and 15,000 in the
top). The planned size is
corrected to about 39,000 placed cells a partition and 41,000 in the top, for
these reasons:

* FIFO depth 6, which the reuse time above sets, and the second holding word
  of each lane, which bring the lane front end to about 4,800 flops and a
  6:1 multiplexer of 264 bits a lane,
* scan flops for every register, and port buffers on every partition pin,
* repair and repeaters on the spine, where context, sweep and status wires
  run up to 500 um, and the output buffers of the 4,304 mapper output pins,
* hold cells, about 2,000 in a partition (half of them on the lane inputs,
  section 9.2) and about 2,000 in the top, most on output ports and on
  partition outputs into top registers, which are clocked about 174 ps
  after the partition's clock pin at FF (records "Top: hold cells and flat
  timing" and "Top: hold repaired where it misses"; release 1.0 held
  15,113, repaired on estimates that put the top's register tree late).

The top's placed count is a figure of the layout and no limit; the locked
limits bound the synthesized counts only.

The same count sets the mapper pause that the FIFOs absorb. At full rate the
lanes bring a block in every cycle, so a stalled cycle uses one spare entry,
which is regained only in a lane cycle without a block. A pause of one cycle
can therefore drop blocks at full rate (see the interface document, section
7.5), while at 74% load pauses of a few cycles are absorbed.

13 Synthesis results
====================

The figures of synthesis at the slow corner are listed in the following table,
for the RTL at which the design was frozen (section 16).

========================  =====================================  ===================
Figure                    Target                                 Synthesis
========================  =====================================  ===================
tdec_port cells           about 25,000, at most 50,000           33,036
tdec_port registers                                              11,105
tdec_port cell area       about 3,600 um2                        5,569 um2
tdec_top own cells        about 15,000, at most 30,000           22,810
tdec_top own registers                                           6,284
SLVT share                at most 25%                            0% (LVT and RVT)
partition die             section 8.1                            241.1 x 55.1 um
top die                   section 8.1                            267.8 x 537.4 um
========================  =====================================  ===================

The partition core is set from the synthesized area, grown by the scan flops,
port buffers and repair and by the clock tree and hold buffers, at 54%. Its
height follows from the frozen outline at 2:1, and the spine takes the rest of
the outline's width, so the block is 2.006 times as tall as wide.

14 Measurements
===============

The specification's targets that sign-off does not measure are measured
by the project's own runs and scripts, listed in the following table.

===========================================  ============================================
Measurement                                  Run or script
===========================================  ============================================
blocks per cycle, at least 15.98, no drop    workload run (FIGURE blocks_per_cycle)
no drop at 74% load, lanes 100 ppm off       burst74 run
lane setup and hold slack, insertion, skew   per-lane report, SS and FF
core_clk insertion and skew across levels    flat timing, SS and FF
utilization, channels, aspect, free M7,      floorplan check
pin sides, macro orientation
every chain shifts                           scan shift simulation
no control output unknown after reset        four-state simulation
===========================================  ============================================

The SRAMs have a typical view only, so every figure that rests on their timing
or power is an estimate.

15 Risks
========

The main risks are listed in the following table.

==========================================  =================================================
Risk                                        Handling
==========================================  =================================================
hold on 4,224 lane input bits, with the     delay cells inside the window of section 9.2,
eye closing at each forwarded edge          per-lane report at SS and FF
map_ready fanout of about 1,100 loads in    the output entry loads through eight clock
the 460 ps partition budget                 gates, so map_ready drives one OR gate and
                                            their enables, timed at SS and FF
pin density at the partition edges          pins on every second track, context pins on the
                                            south edge
M5 and M6 congestion in the crossbar        54% utilization, congestion checked at global
                                            placement
spine wiring under the M7 reserve           context paths kept within their 620 ps share
no FIFO entry spare at full rate            a mapper pause at full rate can drop and resync,
                                            and every drop is counted
==========================================  =================================================

The first placed run of ``tdec_port`` at SS, with scan flops, clock gates, OCV
and uncertainty, must come within 5% of the period before the flow goes on.

16 RTL freeze
=============

The RTL is frozen at commit 12dea8a, in which the map output entry's keep and
tag field gained its reset. The outline frozen with it is 262.602 by 548.142
um, 143,943 um2, and the locked limits hold the block to 144,000 um2 and to a
height over width of 1.98 to 2.02. The frozen area is kept, and the outline
now has the shape of section 8.1, as listed in the following table.

=====================  ======================  ==========================
Level                  Die (um)                Area (um2)
=====================  ======================  ==========================
tdec_port              241.056 x 55.080        13,277
tdec_top (the block)   267.840 x 537.384       143,933
=====================  ======================  ==========================

The block's die area is therefore about 0.144 mm2. A later change of the RTL
is a patch on the frozen RTL. It is made as an ECO where the spare cells can
carry it (R3-4 in release 1.2), and otherwise by a new partition run from the
patched RTL in the frozen outline (R6-1, run P6 in release 1.4).
