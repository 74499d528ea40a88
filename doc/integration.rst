.. ============================================================================
.. integration.rst : notes for chip integration of Chixoy-TDEC
.. ============================================================================

=============================
Chixoy-TDEC integration notes
=============================

1 Block
=======

Chixoy-TDEC is a hard block on ASAP7 that decodes the 256b/257b transcoded
output of eight Reed-Solomon decoders into 66b blocks for the ODUflex mapper,
at 1.0625 GHz. The eight port partitions stand in one column against the west
edge, port 0 at the south, with the spine and its register files to the east
and the counter register files in a strip along the south edge. The lanes
enter on the west edge, the mapper outputs leave on the east edge, and
configuration, reset and scan use the south edge. The block routes up to M7
and leaves a third of the M7 tracks to the chip.

What is seen at the ports and registers is given in the Chixoy-TDEC
interface, and the sizes, clock trees and power grid are derived in the
Chixoy-TDEC specification. The partition is signed off. The top passes every
check of the sign-off command but two that the command cannot judge on the
abutted lane pins, so **the block is not signed off** under the release bars,
and section 12 lists what is open.

2 Outline
=========

The block keeps the area of the outline frozen with the RTL and is twice as
tall as wide, as the Chixoy-TDEC specification derives in section 8.1. The
outline handed off (the top's run R34 on the partition's run P6) is listed in
the following table, with the positions derived from the floorplan script.

==================================  ==========================
Figure                              R34 on P6
==================================  ==========================
block width                         267.840 um
block height                        537.384 um
height over width                   2.006
block area                          143,933 um2
partition outline                   241.056 x 55.080 um
spine                               26.784 um
south edge of partition 0 (y0)      38.784 um
partition pitch                     63.360 um
core_clk pin height                 288.084 um
M7 left free                        33.5%
==================================  ==========================

Partition ``p`` stands at x = 0 with its south edge at ``y0 + p`` times the
partition pitch.

3 Pins
======

3.1 Pins by edge
----------------

The pins are listed by edge in the following table.

======  ==============================================  ======  ===============  ==============================
Edge    Pins                                            Count   Layers           Order
======  ==============================================  ======  ===============  ==============================
West    lane_fclk[15:0], lane_rst_n[15:0],              4,256   M4 2,128,        lanes 0 to 15 from the south,
        lane{k}_data[256:0], _valid, _cws, _uncorr,             M6 2,128         lane 2p in the south half and
        _chan[3:0]                                                               lane 2p+1 in the north half of
                                                                                 partition p
East    map{p}_data[527:0], _keep[1:0], _tag[6:0],      4,312   M4 2,160,        ports 0 to 7 from the south,
        _valid, _ready                                          M6 2,152         at their partitions' heights
East    core_clk                                        1       M6               mid-height, in the channel
                                                                                 between ports 3 and 4
South   rst_n, cfg_in_*, cfg_out_*, scan_clk,           106     M3 53, M5 53     east of the counter register
        scan_mode, scan_en, scan_in[15:0],                                       files, by name
        scan_out[15:0]
======  ==============================================  ======  ===============  ==============================

The supply pins are given in section 5.1.

3.2 Positions and pitch
-----------------------

Every lane pin is a copy of its partition's west pin, on the same layer and at
the same height, and lies on the die edge because the partitions stand against
it. A lane therefore meets the partition's port buffer with no top wire, and
its decoder must sit against the west edge at that partition. The partition
places the 266 pins of lane A from 0.54 um above its south edge up to its
mid-height, and those of lane B from its mid-height up to 0.54 um below its
north edge. The order from the south is ``data[0]`` to ``data[131]``,
``lane_fclk``, ``lane_rst_n``, ``data[132]`` to ``data[256]``, ``valid``,
``cws``, ``uncorr`` and ``chan[0]`` to ``chan[3]``, so each lane's clock and
reset sit at the middle of its stretch.

Every mapper pin takes the layer and height of its partition's east pin. The
partition places its 539 east pins from 0.54 um above its south edge to 0.54 um
below its north edge, in the order ``map_data[0]`` to ``map_data[268]``,
``map_ready``, ``map_data[269]`` to ``map_data[527]``, ``map_keep``,
``map_tag`` and ``map_valid``.

The south pins run in name order (``cfg_in_data[0]`` first and
``scan_out[15]`` last) from 85.55 um, east of the counter register files, to
1 um short of the east edge.

On every edge the pins alternate between two layers, the first pin on the
lower layer, and each layer's pins are spread evenly over that layer's own
tracks. Neighbouring west and east pins of one layer are 4 or 5 M4 tracks
(0.192 or 0.240 um) or 3 or 4 M6 tracks (0.192 or 0.256 um) apart. The mean
pitch of one layer, which follows from the outline, is listed in the following
table.

=====================================  ==================
Pins                                   R34 on P6
=====================================  ==================
lane pins, M4 or M6                    0.204 um
mapper pins, M4 or M6                  0.200 um
south pins, M3 or M5                   about 3.4 um
=====================================  ==================

Every input was timed with a BUFx4_ASAP7_75t_R driving its pin and every output
with a load of 4 fF. A weaker driver or a larger load needs the block's paths
timed again.

4 Clocks and timing
===================

4.1 Clocks
----------

The clocks are listed in the following table.

=================  ==========  =====  ==============================================
Clock              Period      Mode   Source
=================  ==========  =====  ==============================================
core_clk           0.941 ns    func   OTN system PLL, 1.0625 GHz
lane_fclk[15:0]    0.941 ns    func   forwarded by each decoder, 1.0625 GHz
                                      +-100 ppm, asynchronous to everything else
scan_clk           10 ns       shift  tester, shift only
=================  ==========  =====  ==============================================

4.2 core_clk
------------

The chip delivers ``core_clk`` to the pin at mid-height of the east edge. The
block's own tree reaches every register of both levels within 595 ps of that
pin, with at most 100 ps of skew across all of them. The mapper and
configuration budgets of section 4.4 count from the mean arrival of
``core_clk`` at the block's registers, not from its pin. The chip's registers
on those interfaces must therefore be clocked at that mean arrival, which lies
one block insertion after the pin.

4.3 Lanes
---------

Each lane is captured on its own forwarded clock. The lane pins abut the
partition pins, so the capture tree starts at the block pin, and it reaches the
264 capture flops of the lane within 350 ps with at most 80 ps of skew. Each
lane's data and sideband must change between 0 and 350 ps after the rising
edge of that lane's clock at the block pin, at SS and at FF. The chip's wires
from the decoder must keep this window, and the decoders sit against the west
edge in port order from the south. Hold on the lane inputs is padded inside
the partition.

The two lanes of a port carry the two blocks of each pair, and they cross into
``core_clk`` through separate FIFOs of 6 entries, each followed by two holding
words. At full rate a FIFO slot is written again 5 lane cycles after it was
written, and 6 when a synchronizer resolves a cycle late (Chixoy-TDEC
specification, section 12). The second holding word lets the leading lane pop
its block one core edge before its partner's arrives, and the sixth FIFO entry
covers the late resolution. The block therefore tolerates a skew of less than one lane
clock period (0.941 ns) between the rising edges at the block pins that
capture the two blocks of one pair, with either lane leading. The rule counts
blocks, not clock edges, so a decoder whose two lane clocks differ in
frequency must keep the blocks of each pair within that skew. With a skew of
one period or more, the leading lane's blocks wait in its FIFO and take the
entry kept for a late resolution, so the FIFO can overflow at full rate. Every
overflow is counted as a drop and starts a resync of the port, which relocks
all its channels. Below full rate every lane cycle without a block frees an
entry, so more skew is absorbed, but only the bound at full rate is
guaranteed.

4.4 Constraints
---------------

The port timing that the chip must meet is listed in the following table.
Delays count from the clock edge named in the reference column.

============  =====  ==============================  ===============  ===============
Interface     Mode   Reference                       Input delay      Output delay
============  =====  ==============================  ===============  ===============
lane{k}_*     func   lane_fclk{k} edge at the pin    0 to 0.350 ns
map{p}_*      func   mean core_clk arrival           0 to 0.420 ns    0 to 0.420 ns
cfg_*         func   mean core_clk arrival           0 to 0.380 ns    0 to 0.380 ns
scan_in/out   func   mean core_clk arrival           0 to 0.100 ns    0 to 0.100 ns
every port    shift  mean scan_clk arrival           0 to 3.0 ns      0 to 3.0 ns
============  =====  ==============================  ===============  ===============

The mean arrival is that of ``core_clk`` at all of the block's registers,
the partitions' included, and the chip's capture edge of an output is taken
at its early arrival, as flat timing takes it (Chixoy-TDEC specification,
section 7.1). The top's own SDC stands for the mean with one of its
registers, whose late arrival the sign-off timer takes as an output's
capture edge; on R27 that read the outputs 51 to 55 ps kinder than flat
timing at SS. The top's SDC, and with it the hand-off SDC, therefore gives the
configuration outputs (``cfg_in_ready`` and ``cfg_out_*``) a maximum output
delay of 0.440 ns, 60 ps more than the chip's 0.380 ns. The ``map{p}_*`` outputs keep 0.420 ns there, and flat
timing is their figure for the chip (section 4.5). Inputs count alike in
both analyses.

``map{p}_ready`` is not registered at the partition, because a registered
ready would lose one beat and repeat the next. Its 420 ps therefore cover the
path into the partition up to the skid buffer's registers and clock gates.
The SDC of each mode is part of the hand-off and bounds the crossings inside
the block with a one-period ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. The chip
must not add clock groups between ``core_clk`` and the lane clocks at the
block's level, because they would remove those bounds.

4.5 Timing figures
------------------

The timing figures of the layout handed off are listed in the following
table. Flat timing reads the top's netlist with each partition's netlist and
parasitics.

==================================  ===============  ==============================  ==================
Figure                              Limit            Measured                        Run
==================================  ===============  ==============================  ==================
core_clk insertion to the           at most 595 ps   408.3 to 464.8 ps at SS         flat timing, R34
partition registers                                                                  on P6
core_clk insertion to the top's     at most 595 ps   377.2 to 466.8 ps at SS         flat timing, R34
registers                                                                            on P6
core_clk skew across both levels    at most 100 ps   89.6 ps at SS, 66.2 ps at FF    flat timing, R34
                                                                                     on P6
lane insertion from the pin         at most 350 ps   161 / 159 ps SS, 91 / 91 FF     per-lane report
lane skew at the capture flops      at most 80 ps    1.9 to 2.5 ps                   per-lane report
setup at SS                         at least 0 ps    +24.4 ps partition, +0.8 ps         P6, R34
                                                     top, flat +7.4 ps
hold at SS and FF, both modes       at least 0 ps    +6.3 ps partition (shift, FF),  P6, R34
                                                     +7.4 ps top, flat +28.1 (SS)
                                                     and +10.3 ps (FF)
==================================  ===============  ==============================  ==================

5 Power
=======

5.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are vertical M7 straps over the height of
the core. Each reserve pitch holds one VDD and one VSS strap, between two
reserved stripes (section 6), and the chip's grid joins them from above. Their
geometry, as the top's floorplan script sets it, is listed in the following
table.

==================================  ==========
Figure                              Value
==================================  ==========
strap width                         0.544 um
gap between the VDD and VSS strap   0.096 um
pitch of a pair                     9.6 um
first pair from the west edge       4.8 um
==================================  ==========

5.2 IR-drop share
-----------------

The specification allows a static drop of 3% per rail. The block counts its 3%
from its M7 straps, which its analysis takes as held at the supply over their
whole length. Of the 3%, 2% is allotted to the top, from the straps to the
partitions' M6 supply pins, the register files and the top's own cells, and 1%
to each partition, from its M6 pins to its cells. The two shares add along the
path to a partition's cells. The chip's grid must therefore bring VDD and VSS
to every M7 strap, and its own drop down to the straps is part of the chip's
budget, not the block's. The analysis takes every cell and register file at
the power that the workload run gives it on the final netlist, which is
about 7.9 mW for each upper 32x46 register file, and each partition at the
power of its own sign-off run.

5.3 Power figures
-----------------

The power figures of the layout handed off are listed in the following table.

=================================  ==============  ============================  ==============
Figure                             Limit           Measured                      Run
=================================  ==============  ============================  ==============
static drop in the top             at most 2%      1.78% VDD, 1.78% VSS          R34
static drop in a partition         at most 1%      0.35% VDD, 0.36% VSS          P6
power of the block                                 430.7 mW                      R34
power of one partition                             30.9 mW                       P6
=================================  ==============  ============================  ==============

6 M7 reserve
============

A third of the M7 tracks stays free over the whole outline for the chip's
line-side buses. The free tracks are vertical stripes 3.2 um wide on a 9.6 um
pitch, the first starting at the west edge, each 50 of every 150 M7 tracks.
The stripes are routing obstructions in the block's own layout, so they hold no
wire and no strap of the block, and the chip may route through them without
checking the block's wires. The share is exactly one third where the width is
a multiple of 9.6 um and depends on the last stripe otherwise, so it is given
for each outline in section 2. Layers above M7 are free.

7 Resets
========

Both resets are asynchronous and active low. Each level releases them through
its own two-flop synchronizers, so they may be asserted and released at any
time, and a pulse shorter than a cycle still resets. What each reset does
alone, and the first access after it ends, are given in the Chixoy-TDEC
interface, sections 2.2 to 2.4. They are summarized in the following table.

================  ============================  ===========================================
Reset             Domain                        Alone
================  ============================  ===========================================
rst_n             the top and the core side     clears every pipeline, the channel map and
                  of every port                 the settings, then initializes the register
                                                files for 128 cycles, during which
                                                ``cfg_in_ready`` is low and every channel
                                                stays disabled until configured
lane_rst_n[k]     the lane side of lane k       empties lane k's FIFO and resyncs its port,
                                                whose 16 channels relock, and leaves every
                                                other port running
================  ============================  ===========================================

A lane FIFO's write pointer is reset on its lane clock. The chip must therefore
keep ``lane_fclk[k]`` running through every reset of lane ``k`` or of the core,
or hold ``lane_rst_n[k]`` low until the clock runs. A running lane clock that
stops is harmless while no reset is asserted or released. In shift mode each
domain reset follows its pin directly.

8 Settings in traffic
=====================

The channel map and the global settings may be written while the channels
that use them carry traffic. Each pair of blocks takes each setting at one
fixed point of the port pipeline, so a change takes effect at one pair of the
stream for each kind of setting, and a change of framing or profile does not
relock the channel. The rule, with the first pair that sees a new value and
the outcome for blocks in the FIFOs, the pipeline and the skid buffer, is
given in the Chixoy-TDEC interface, section 11.

9 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
``2p + c`` runs through a sixteenth of the top's scan flops and then through
chain ``c`` of partition ``p``, which runs through core flops, the flops of lane
``c`` and core flops again before it leaves on ``scan_out``. A chain bound for
a northern port first takes single top flops about every 100 um of height
along the spine. Every scan flop drives its successor from QN, so a chain with
an odd number of flops inverts. The length and inversion of every chain are
written by the scan shift check (Chixoy-TDEC physical and gate checks,
section 7).

A lockup latch (DLLx1_ASAP7_75t_R) stands wherever a chain passes from one
clock tree to another, that is where the top's segment hands over to the
partition and where the partition's chain enters and leaves the lane's flops. Each latch
is clocked by the tree of the segment that ends and is open while that clock
is low, so the first flop of the next segment cannot take a new bit one shift
early. Every chain therefore holds three latches, and all 16 chains can be
shifted in parallel.

The conditions of each phase are listed in the following table.

==========  ==========  =========  ======================  ======================
Phase       scan_mode   scan_en    Clocks                  Resets
==========  ==========  =========  ======================  ======================
shift       1           1          scan_clk at up to       held high, and each
                                   100 MHz, core_clk and   follows its pin
                                   lane_fclk held low
capture     0           0          functional clocks,      as in func mode
                                   scan_clk held low
function    0           0          functional clocks,      as in func mode
                                   scan_clk held low
==========  ==========  =========  ======================  ======================

In shift mode ``scan_mode`` sets the root mux of every tree to ``scan_clk``
and every reset bypass to its pin, and ``scan_en`` selects SI at every scan
flop and opens every clock gate. The root muxes are plain AND-OR cells with
no glitch-free stop, so ``scan_mode`` may change only while ``scan_clk``,
``core_clk`` and every ``lane_fclk`` are low at the block pins. The lane
clocks come from the decoders, so the chip must stop them around each change
of ``scan_mode``.

Both select pins are held by case analysis in both modes, so no mode times
them. A flat run at SS and FF (``make check-scan-enable``) takes them as data
instead, and the tester's rules follow from its figures on R34, which are
listed in the following table.

===============================================  ========  ========
Rule                                             SS        FF
===============================================  ========  ========
``scan_en`` change to the next edge of any       3.77 ns   1.80 ns
clock, from its latest arrival at a scan
enable (partitions) and a clock-gate test
enable (3.45 ns)
``scan_mode`` change to the next edge of any     1.17 ns   0.61 ns
clock, from its latest arrival at a root mux
or reset bypass select
last ``scan_clk`` edge to a change of            0.52 ns   0.35 ns
``scan_en``, from its earliest arrival at the
top's scan enables against their clock
===============================================  ========  ========

Each figure is taken from the block pins and leaves out the cells' own setup
and hold times, which the tester adds. A tester that shifts at 100 MHz and
changes ``scan_en`` midway between two ``scan_clk`` edges meets every rule.

Shift is timed in three places. Each level's sign-off times its own shift
ends with its shift constraints, the top on the partition's views, which
carry the arcs of both modes. Flat timing joins both levels' netlists and
extraction and times every shift end with the top's shift constraints. The
top drives ``scan_clk`` to the partition pins and to its root mux on a tree
of its own, and on R34 flat timing at SS and FF reads the figures in the
following table, with the shift constraints' 28 ps setup and 10 ps hold
uncertainty in.

=============================================  ==========  ==========
Figure                                         SS          FF
=============================================  ==========  ==========
``scan_clk`` insertion, latest register        661.9 ps    412.0 ps
skew, latest top less earliest partition       35.8 ps     64.8 ps
register
skew, latest partition less earliest top       128.2 ps    40.3 ps
register
worst hold over every shift end                +28.1 ps    +8.2 ps
``scan_in`` ports, hold                        +122.6 ps   +27.4 ps
``scan_out`` ports, hold                       +221.4 ps   +143.9 ps
reset removal                                  +109.7 ps   +24.9 ps
worst setup over every shift end               +3.35 ns    +3.64 ns
=============================================  ==========  ==========

The shift budgets of every port count from the mean ``scan_clk`` arrival at
the block's registers, as flat timing takes it. The hand-off SDC of the top
counts from the register nearest the mean of the top's own registers, since a
chip that reads the partitions as views sees no other register. On R34 that
mean stands 34.6 ps before the block's at SS and 12.5 ps after it at FF, so
the top's SDC makes the hold budget 20 ps harder at the inputs that the top's
registers capture and 30 ps harder at the outputs that they launch, and a
chip that times the block from its views keeps every port within its budget
at both corners.

10 Hand-off views
=================

``make handoff`` builds the views of each level from its final database into
``build/handoff`` and ends by reading each level's views back together in the
timer. They are listed in the following table.

=========  ==============================================  ==============================
View       tdec_top                                        tdec_port
=========  ==============================================  ==============================
GDS        the top with the eight partitions merged        the partition
LEF        abstract that keeps the top's own shapes, so    abstract of the partition
           the reserved M7 stripes stay open
Liberty                                                    SS, TT and FF, with the arcs
                                                           of func and shift
netlist    after routing and the ECO, with scan, without   after routing, with scan,
           fill and tap cells                              without fill and tap cells
SPEF       extracted from the final database, one file     extracted from the final
           for each corner with the kit's single RC model  database, as for the top
SDC        func and shift                                  func and shift
=========  ==============================================  ==============================

Each SDC is the project's, with every mean clock arrival resolved to the
register clock pin nearest that mean, so it reads no other file. The per-lane
report at SS and FF comes with the views. No Liberty view of the whole block
is built, so the chip times the block flat from its netlists and parasitics,
as the project's flat timing does. The register files have a typical view
only, so every figure that rests on their timing or power is an estimate.

11 Spare cells and ECOs
=======================

Both levels carry spare cells in their base layers, so that a late
functional change costs metal and via masks only. The partition holds 190
spare cells and 54 tie cells in five groups, beside the marker lock, the
settings copy, the counter deltas, the status and the skid buffer, and the
top holds 186 and 56 in twelve groups, beside the configuration decoder, the
settings, each spine port's channel map, the status counters and the counter
sweep. Every spare input is tied low, every output is open, and the spare
flops are scan flops on the core_clk tree and in the chains. The kinds,
counts and places are given in the Chixoy-TDEC specification, sections 8.4
and 8.5.

Release 1.2 made such a change: the fix of review item R3-4 (interface,
section 11.5) was wired into 54 of the marker lock's spares in metal and vias
alone. Release 1.4 mends the lane FIFO's read pointer (review item R6-1),
which needs ten flops beside the FIFOs' read side, more than any spare group
holds and 53 um or more from the nearest. The partition is therefore laid
out again from the patched RTL, with both fixes synthesized, as run P6 in
the same outline, pins and pin order. Its spare groups are all free again.
The top is laid out again on P6's views (R34), and the views handed off are
P6's.

12 Items not signed off
=======================

Every item that is not signed off is listed with its figure in the following
table.

=========================  =====================================================  ==============
Item                       Figure and cause                                       Run
=========================  =====================================================  ==============
sign-off verdict           partition SIGNOFF PASS. Top on its views SIGNOFF       P6, R34
                           OPEN: 27 checks pass, and the two lane-pin items stay
                           open as tool rows, so the top fails the release bars.
abutted lane pins          sign-off cannot see the partition's port buffer        R34
                           behind the 4,256 lane pins, nor give their wires
                           parasitics. The project's lane buffer check and
                           flat timing stand in.
views against flat timing  the top reads map_ready setup 8.4 ps and lane hold     R34, P6
                           7.3 ps kinder than flat timing in func, and the
                           port classes up to 34.8 ps kinder in shift, where
                           it counts from its own registers (section 9);
                           flat timing is their figure
thin margins               flat setup +7.4 ps at SS (map6_ready), partition       P6, R34
                           hold +6.3 ps and top hold +7.4 ps (shift, FF);
                           scan_clk skew into the top 64.8 ps against 70 ps
                           at FF
map outputs at the top     the top's own setup reads the map outputs about 51 ps  R27
                           kinder than flat timing (section 4.4); flat timing
                           is their figure
block views                no Liberty view of the whole block (section 10)        none
marker format              the marker profiles are this block's own, not the      none
                           IEEE 802.3 alignment marker format, and the Clause
                           119 descrambling of the header bit was not checked
                           against the standard's text
design limits              lane skew below one period (section 4.3), lane clocks  review table
                           that run through every reset (section 7), settings
                           that meet pairs in flight and do not relock a
                           channel (section 8), and three mutants that survive,
                           which no port shows
=========================  =====================================================  ==============
