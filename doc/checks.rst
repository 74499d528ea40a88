.. ============================================================================
.. checks.rst : the project's own physical and gate-level checks
.. ============================================================================

=====================================
Chixoy-TDEC physical and gate checks
=====================================

1 Scope
=======

Chixoy-TDEC places the hardened partition ``tdec_port`` eight times
(``u_port0`` to ``u_port7``) under ``tdec_top`` and runs at 1.0625 GHz
(period 0.941 ns). The sign-off command judges each level on its own. The
scripts below measure the targets that it leaves out, at the slow (SS) and
fast (FF) corners, one corner a session. Each script prints its figures and a
``PASS`` or ``FAIL`` line, and exits non-zero on a missed limit, a missing
input, a line that it cannot parse or a missing section.

2 Checks
========

The measurements and their limits are listed in the following table.

==================================================  ============================  ===========
Measurement                                         Limit                         Target
==================================================  ============================  ===========
lane setup slack over the 264 input pins of a lane  at least 0 ps                 check-lanes
lane hold slack over the same pins                  at least 0 ps                 check-lanes
capture clock insertion from the partition pin      at most 350 ps                check-lanes
skew across the 264 capture flops of a lane         at most 80 ps                 check-lanes
core_clk insertion from the block pin               at most 595 ps                check-flat
core_clk skew across both levels                    at most 100 ps                check-flat
flat setup WNS, with TNS                            at least 0 ps at SS           check-flat
flat hold WNS, with TNS                             at least 0 ps at SS and FF    check-flat
scan_clk insertion from the block pin               at most 800 ps SS, 500 ps FF  check-flat
scan_clk skew across both levels                    at most 120 ps SS, 90 ps FF   check-flat
shift setup and hold at every end and class         at least 0 ps at SS and FF    check-flat
SLVT share of the cells of each level               at most 25%                   check-vt
shift through every scan chain                      no wrong bit                  check-scan
control outputs after reset                         never unknown                 check-reset
each abutted lane pin meets one partition buffer    no other load                 check-lane-buffers
partition utilization of the final layout           54%, within 0.5 point         check-floorplan
block height over width, block area                 1.98 to 2.02, 144,000 um2     check-floorplan
each partition pin through its view against flat    at most 5 ps kinder           check-view-correlation
==================================================  ============================  ===========

Each target runs the scripts in the following table, and ``make -k checks``
runs all of them. ``scripts/check_views.tcl`` holds what the Tcl scripts share.

===========  ===========================================================================
Target       Scripts
===========  ===========================================================================
check-lanes  ``scripts/lane_capture.tcl`` (partition), ``scripts/lane_entry.tcl`` (top),
             ``scripts/lane_report.py`` (16 lanes)
check-flat   ``scripts/flat_timing.tcl`` (a session for each mode and corner)
check-scan-  ``scripts/scan_enable.tcl`` (a session for each corner), a report with no limit
enable
check-vt     ``scripts/vt_share.tcl``
check-scan   ``scripts/scan_chains.py``, ``tests/scan_shift_tb.sv``
check-reset  ``tests/reset_x_tb.sv``
check-lane-  ``scripts/check_lane_buffers.py``, which stands in for the sign-off port-buffer
buffers      item that cannot see through the partition's view
check-       ``scripts/check_floorplan.tcl`` on both final layouts, with the pins, macros,
floorplan    chains, channels and M7 reserve that CI checks after global placement
check-view-  ``scripts/pin_slack.tcl`` (a session for each analysis, mode and corner),
correlation  ``scripts/view_correlation.tcl`` (the comparison)
===========  ===========================================================================

3 Inputs
========

By default the checks read what the last whole sign-off run of each level
wrote under ``build/signoff/``, where the parasitics of each corner are
``parasitics/SS.spef`` and ``parasitics/FF.spef``. The make variables that
select the inputs are listed in the following table.

============  ============================================  ==========================================
Variable      Default                                       Used by
============  ============================================  ==========================================
PORT_LAYOUT   ``build/signoff/tdec_port/layout/final.def``  check-lanes, check-vt
TOP_LAYOUT    ``build/signoff/tdec_top/layout/final.def``   check-lanes, check-vt
PORT_NETLIST  ``build/signoff/tdec_port/layout/final.v``    check-flat, check-scan
TOP_NETLIST   ``build/signoff/tdec_top/layout/final.v``     check-flat, check-scan
PORT_SIGNED   ``build/signoff/tdec_port``                   check-lanes, check-flat (parasitics)
TOP_SIGNED    ``build/signoff/tdec_top``                    check-lanes, check-flat (parasitics)
PARASITICS    ``extracted``                                 check-lanes (``placement`` estimates them)
============  ============================================  ==========================================

check-scan-enable and check-view-correlation read the netlists and
parasitics of check-flat. check-view-correlation also reads the partition's
views that ``make port-views`` writes under ``build/tdec_port``.
A layout may be a DEF or a database of the router. Note that a sign-off run
with ``--only`` empties its folder, so the checks must follow a whole run.
Figures taken with ``PARASITICS=placement`` are estimates, and the scripts say
so in a ``note`` line.

4 Per-lane report
=================

Every port is the same hardened layout, so lanes A and B are measured once on
the partition, with its own constraints and parasitics. For each lane the
script takes the worst setup and hold slack over the lane's 264 input pins
(257 data bits, valid, cws, uncorr and four channel bits). Insertion is the
late arrival at each of the 264 capture flops (``capture_word``) less the
arrival at the lane clock pin. Skew is the spread of those late arrivals, so
that the derates do not count as skew.

The top adds, for each of the 16 lanes, the wire from its lane pins to the
partition pins, measured with an ideal driver because the partition's figures
already count a driving cell at its pins. Lane k belongs to port k/2, as lane A
for even k and lane B for odd k. The sixteen rows at each corner are formed as
follows:

* setup slack = partition setup slack - latest data wire + earliest clock wire
* hold slack = partition hold slack + earliest data wire - latest clock wire
* insertion = partition insertion + latest clock wire
* skew = partition skew

The pins abut, so the top's wires are about 0 ps.

The report is written to ``build/checks/lanes/report.rst``. It names the
commit, each input file with its checksum, and the run in the run table that
``LANE_RUN`` gives, and a copy of it from the release run is kept in
``runs/``.

5 Flat timing
=============

The top's netlist is linked with the partition's netlist under all eight
instances, and the partition's parasitics are read under each instance name.
Each abutted lane net is joined to its partition wire as in section 9, and a
session that joins none fails. The top's constraints of the session's mode
are read after the parasitics, with the clock trees marked as built. Each
mode is timed at SS and FF, one session each, and every session prints the
worst setup and hold from the lane inputs as a note.

In func mode the lane crossings lie inside the partitions, where the
partition's constraints bound them to one period with the clock trees left
out and no hold check. The top's constraints never see them, so the script
repeats that bound for every lane clock. Insertion is taken at every
rising-edge register of core_clk in both levels (the register files aside),
from the late arrival less the arrival at the core_clk pin. Skew is the
spread of those arrivals over all levels. Setup is a target at SS only, and
its FF figures are printed as a note.

In shift mode nothing is added to the top's constraints. The D input of a
scan flop stays a path end, as it is in the shift constraints of each level.
Setup and hold are judged at both corners over every end, and again for each
class of end in the following table, with the worst end named.

==============  ================================================  ===================
Class           Ends                                              Checks
==============  ================================================  ===================
scan_in         paths from ``scan_in[15:0]``                      setup, hold
scan_out        ``scan_out[15:0]``                                setup, hold
reset ends      RESETN and SETN of every reset synchronizer flop  recovery, removal
lockup latch D  D of every lockup latch                           setup, hold
scan-flop D     D of every scan flop                              setup, hold
scan-flop SI    SI of every scan flop                             setup, hold
==============  ================================================  ===================

scan_clk insertion is the late rising arrival at every register and latch
that scan_clk reaches (the register files aside), less the arrival at the
scan_clk pin. A lockup latch is taken at its rising clock like the flops.
The figures are printed for the top's registers, the top's lockup latches,
the partitions' lockup latches and each partition. The insertion and the
skew between the levels' registers are judged against the specification's
budgets (section 9.3), which stand at the head of the script, as listed in
the following table. The skew over every sink, latches included, is printed
as a note.

=================================================  ======  ======
Judgement                                          SS      FF
=================================================  ======  ======
insertion, latest sink                             800 ps  450 ps
latest top register less earliest partition        151 ps  70 ps
register
latest partition register less earliest top        214 ps  104 ps
register
a partition register after / before the mean       118 /   56 /
                                                   174 ps  78 ps
a top register after / before the mean             157 /   64 /
                                                   187 ps  84 ps
=================================================  ======  ======

The port budgets of shift count from the register nearest the mean scan_clk
arrival. Flat timing takes that mean over the registers of both levels,
while the top's own sign-off sees only the top's registers. A note gives
both means, each midway between the early and late arrivals. The top's shift
constraints make some port budgets harder only where the partitions are
timing views, so flat timing reads the budgets as they stand.

6 Threshold share
=================

Every cell of the level counts, with its threshold read from the cell name
suffix (``R``, ``L`` or ``SL``). Taps, fill and other cells without logic are
not counted, nor are the register files and the partitions at the top.

7 Scan shift
============

``scan_chains.py`` traces each chain backwards from its ``scan_out`` bit
through buffers, inverters, lockup latches and the partitions' own chains, and
fails on any other cell, a loop, or a chain that does not start at the
``scan_in`` bit of the same index. It writes the length and inversion of every
chain for the testbench. The partition has 2 chains and the top 16.

The testbench holds ``scan_mode`` and ``scan_en`` at 1, the functional clocks
low and the resets released, and clocks ``scan_clk`` at 10 ns. It first shifts
zeros for the longest chain's length, then an alternating pattern for as long
again plus 64 bits. Once a chain is full, ``scan_out`` is compared on every
cycle with the input delayed by the chain's length, and inverted where the
chain inverts (each scan flop drives QN only). Because the first 1 arrives at
``scan_out`` exactly one chain length after it enters, a length that is wrong
by any amount fails.

The netlists run with run-time copies of the kit's cell models, renamed for
each threshold, in which every register and latch output has 10 ps of delay.
Without it, a zero-delay flop behind a deeper part of the clock tree takes its
neighbour's new bit in Verilator. The bench also passes in Verilator on the
partition, but that took eight to ten minutes to build, so the make target
runs it in the project's simulator.

8 Reset
=======

The four-state run holds ``rst_n`` and every ``lane_rst_n`` low for 16 core
cycles with all clocks running and all inputs at known values, then releases
them, waits for the initialization sweep to end and reads one global setting.
From the release on, ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_last``,
``map*_valid`` and ``map*_keep`` are sampled at every core_clk edge and must
never be unknown. A control register that loses its reset makes the run fail.

9 Partition views against flat timing
=====================================

The top times each partition through its timing view, one Liberty file a
corner. The check times every partition pin with the top's constraints of
each mode at SS and FF, once through the view on the top's netlist and
parasitics, and once flat as in section 5. A pin's slack is that of the
worst path through it. At the view that is the pin's own check for an input,
and the paths that start at it for an output. The figure of a pin is its slack
through the view less its flat slack, so that a positive figure means that
the view is kinder. A pin that flat timing reads and the view does not
fails as untimed.

The pins are grouped in the classes listed in the following table. The
clock pins are not compared, since their slack is that of every path that
they clock.

=========  ==========================================================
Class      Pins
=========  ==========================================================
lanes      ``lane0_*`` and ``lane1_*``, data and sideband
mapper     ``map_*``
context    ``ctx_*``
sweep      ``cnt_*``
settings   ``pcfg_*``
status     ``pstat_*``
scan       ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
reset      ``rst_n``, ``lane_rst_n``
=========  ==========================================================

The lane pins abut the top's ports, so the top's extraction holds no net for
them, and in the flat session the partition's wire from each pin would start
at no driver and lose its resistance. Each such wire is joined to its top
port by a 1 milliohm resistor. Each session's port budgets count from its
own reference register. The top's sessions see no register inside a view,
so the two registers can differ, and the report names both with their clock
arrivals. The report is written to ``build/checks/views/report.txt``,
with one row for each class, corner, mode and check.

10 Scan enable arrival
======================

``check-scan-enable`` times the flat design as in section 5, in shift mode at
SS and FF, with ``scan_en`` and ``scan_mode`` as data. Their case analysis is
removed, and each is given an input delay of 0 against the mean scan_clk
arrival, as the other inputs have. The loads are grouped in the classes
listed in the following table.

===================  =========  ==================================================
Class                Pin        Loads
===================  =========  ==================================================
scan flop SE         scan_en    SE of every scan flop
clock gate TE        scan_en    SE of every integrated clock gate
clock mux select     scan_mode  A1 and B1 of the AO22 in every ``tdec_clock_mux``
reset bypass select  scan_mode  A1 and B1 of the AO22 in every ``tdec_reset_sync``
===================  =========  ==================================================

For each class and level (top and partitions) the session prints the number
of loads, the latest and the earliest arrival after the pin changes, and the
load with the latest. For the loads with a clock pin it also prints the
largest insertion of that clock less the earliest arrival, which is how long
the pin must hold after the last scan_clk edge at the block pin. The table gives the tester's settling time for the integration notes
and has no limit. The session fails when a class has no load, a load has no
arrival, or the latest path through a load starts at another pin.
