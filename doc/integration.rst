.. ============================================================================
.. integration.rst : notes for chip integration of Chixoy-TDEC
.. ============================================================================

=============================
Chixoy-TDEC integration notes
=============================

1 Block
=======

Chixoy-TDEC is a hard block on ASAP7 that decodes eight ports of 256b/257b
transcoded Reed-Solomon decoder output into 66b blocks for the ODUflex mapper,
at 1.0625 GHz. The lanes enter on the west edge, the mapper outputs leave on
the east edge, and configuration, reset and scan use the south edge. The
outline is about twice as tall as wide. Its final size is given in the README,
and the sizes at the estimate are derived in section 8 of the Chixoy-TDEC
specification. The port behaviour and register map are given in the
Chixoy-TDEC interface document.

2 Pins
======

The pins are listed by edge in the following table.

======  ==============================================  ======  ======  =============================
Edge    Pins                                            Count   Layers  Order
======  ==============================================  ======  ======  =============================
West    lane_fclk[15:0], lane_rst_n[15:0],              4,256   M4, M6  lanes 0 to 15 from the south,
        lane{k}_data, _valid, _cws, _uncorr, _chan                      lane 2p and 2p+1 at port p
East    map{p}_data, _keep, _tag, _valid, _ready        4,312   M4, M6  ports 0 to 7 from the south
East    core_clk                                        1       M6      mid-height, between ports 3
                                                                        and 4
South   rst_n, cfg_in_*, cfg_out_*, scan_clk,           106     M3, M5  east of the counter macros
        scan_mode, scan_en, scan_in[15:0],
        scan_out[15:0]
======  ==============================================  ======  ======  =============================

Each lane's pins sit at the heights of its partition's pins, so the decoders
must sit against the west edge in port order from the south. The mapper pins
of a port sit at the heights of that port's partition. Every input is timed
with a BUFx4_ASAP7_75t_R driver, and every output with a 4 fF load.

3 Clocks and constraints
========================

The clocks are listed in the following table.

=================  ==========  =====  ==============================================
Clock              Period      Mode   Source
=================  ==========  =====  ==============================================
core_clk           0.941 ns    func   OTN system PLL, 1.0625 GHz
lane_fclk[15:0]    0.941 ns    func   forwarded by each decoder, 1.0625 GHz
                                      +-100 ppm, asynchronous to everything else
scan_clk           10 ns       shift  tester, shift only
=================  ==========  =====  ==============================================

The block's insertion of ``core_clk`` is at most 595 ps from its pin, with at
most 100 ps of skew across the block. The chip's tree must deliver
``core_clk`` to the pin with the latency that it assumes for the mapper and
the configuration stream. Each lane clock reaches its capture flops within
350 ps of the block pin.

The chip must meet the port timing in the following table. Delays count from
the clock edge named in the reference column.

============  =====  ==============================  ===============  ===============
Interface     Mode   Reference                       Input delay      Output delay
============  =====  ==============================  ===============  ===============
lane{k}_*     func   lane_fclk{k} edge at the pin    0 to 0.350 ns
map{p}_*      func   mean core_clk arrival           0 to 0.420 ns    0 to 0.420 ns
cfg_*         func   mean core_clk arrival           0 to 0.380 ns    0 to 0.380 ns
every port    shift  mean scan_clk arrival           0 to 3.0 ns      0 to 3.0 ns
============  =====  ==============================  ===============  ===============

``rst_n`` and ``lane_rst_n[15:0]`` are asynchronous. They may assert at any
time and are synchronized inside. The SDC of each mode is part of the hand-off
and bounds the crossings inside the block with a one-period
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. The chip
must not add clock groups between ``core_clk`` and the lane clocks at the
block's level, because they would remove those bounds.

4 M7 reserve
============

The block routes to M7 and leaves a third of the M7 tracks free over its whole
outline for the chip's line-side buses. The free tracks are vertical stripes
3.2 um wide on a 9.6 um pitch, the first starting at the west edge. The LEF
marks the rest of M7 as obstructed, and the chip may route through the
stripes without checking the block's wires. Layers above M7 are free.

5 Power
=======

The supply pins are ``VDD`` and ``VSS``, as M7 straps between the reserved
stripes, to be joined by the chip's grid from above. The block is allotted 3%
static IR drop, shared as 2% inside each port partition and 1% in the block's
top level. The drop of the chip's grid to the block's M7 pins is outside this
share. IR analysis takes the SRAMs at 2 mW for each of the sixteen 32x46 and
4 mW for each of the four 128x64 macros.

6 Scan
======

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
shifted by ``scan_clk`` at up to 100 MHz with ``scan_mode`` and ``scan_en``
at 1. Chain ``2p + c`` runs through a sixteenth of the top's flops and then
through chain ``c`` of port ``p``. Lockup latches sit at every change of clock tree, so the
chains can be concatenated or shifted in parallel. ``scan_mode`` must be held
at 0 in functional operation. Capture uses the functional clocks.

7 Hand-off views
================

The views are built by the Makefile from a clean checkout and are listed in
the following table.

=========  =====================================================================
View       Content
=========  =====================================================================
GDS        merged layout of the top with the eight partitions and the SRAMs
LEF        abstract with pins, M7 obstructions outside the reserved stripes and
           the supply pins
Liberty    timing models at SS and FF, for func and shift
netlist    Verilog netlist after routing, with scan
SPEF       parasitics at SS and FF, of the top and of the partition
SDC        constraints for func and shift
=========  =====================================================================

The SRAMs have a typical view only, so the Liberty figures of paths through
them are estimates.

8 Open items
============

The items still open at hand-off are listed in the following table.

==================  ==============================================================
Item                Status
==================  ==============================================================
sign-off            not passed at either level; the misses stand in the project's
                    pending list and in the README
top IR drop         5.48% against the top's 1% share, at the lower register file
                    of each port
flat timing         setup misses by 33.7 ps at SS on map*_ready into the
                    partitions, and core_clk reaches the partition registers in
                    634 ps against 595 ps
abutted lane pins   the lane pins have no top wire or top buffer; the partition's
                    port buffer sits right behind each pin
utilization         the partition fills 55.1% of its core against 54%
marker format       the marker profiles are this block's own, not the IEEE 802.3
                    alignment marker format
==================  ==============================================================
