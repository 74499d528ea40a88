.. ============================================================================
.. top_scan_clock.rst : scan_clk across the hierarchy, R33a to R33
.. ============================================================================

===============================
Top: scan_clk across the levels
===============================

1 Question
==========

Release 1.2 signed shift off inside each level but not across the partition
pins. The top never built ``scan_clk``: the placement's repair buffered it as a
data net of func mode, in a chain up the column, and the partitions' views
held no ``scan_clk`` arc, so the top's sign-off timed no partition pin in
shift. This record follows the plan of the specification's section 9.3, its
review, and the top's layouts R33a to R33 that built the distribution.

2 Plan and review
=================

The plan balances the tree on the registers behind each of its nine loads,
the eight partition pins and the root mux's scan input, and derives the skew
budgets from the hold margins that the shift ends crossing the boundary had
on release 1.2 (specification, section 9.3). A reviewer who had no part in
the plan worked the requirements and the changed sections through and
reported eight findings, R5-1 to R5-8 of the review table. The three serious
ones changed the plan as follows.

* R5-1: the root muxes have no glitch-free stop, so the specification now
  names the selects and states the sequence around a change of
  ``scan_mode``, and the integration notes give the tester's times.
* R5-2: the scan enable run also gives the earliest arrival of ``scan_en`` at
  every load, and the hold time after the last ``scan_clk`` edge.
* R5-3: the total skew budget became one budget per direction, with the
  lockup latches left out and the partition pins' spread counted, and the
  window for the top's offset was worked out again from them.

3 Before
========

Flat timing of release 1.2 (R32 on P5e) in shift, with the lane nets joined
to their partition wires, is summarized in the following table. Arrivals are
in ps from the ``scan_clk`` pin.

========================  ======================  ======================
Figure                    SS                      FF
========================  ======================  ======================
u_port0 registers         434.4 to 502.9          226.6 to 257.4
u_port7 registers         911.6 to 980.1          471.6 to 502.4
top's registers           957.8 to 1038.0         524.1 to 580.1
worst hold, shift         -406.5                  -246.5
scan_in hold              -165.8                  -126.7
scan_out hold             +14.3                   -11.0
reset removal             -129.2                  -104.4
========================  ======================  ======================

The worst end ran from u_port0's context fetch into
``g_spine[0].u_spine.wr_data_q[19]``, launched 430.0 ps after the pin at SS
and captured 995.4 ps after it.

4 Runs
======

Each layout was built from the synthesis on P5e's views with shift arcs,
extracted by sign-off, and timed flat (``make check-flat``) and through the
views. The runs are listed in the following table. The offset ``o`` is the
top's register mean less the partitions' at SS and FF, d is the difference
between the top's own register mean and that of every register.

=====  ==================================================  ======================================================
Run    Change                                              Result
=====  ==================================================  ======================================================
R33a   one tree over the nine loads, balanced on the       ``o`` +72.4 ps at SS and +84.8 ps at FF on the
       views and the tree behind the mux                   placement's estimate; the partition side scales
                                                           more, so no tree of cells evens out both corners
R33b   two branches from the pin, one BUFx8 at the mux     d -58.9 ps at SS and -6.9 ps at FF; every shift end
       branch root                                         met flat but cfg_out hold at SS, -37.8 ps
R33c   the delay loop could add to either branch           it alternated, 21 buffers on both branches, and
                                                           insertion rose to 962 ps at SS; the loop now adds
                                                           to one branch only
R33d   one BUFx24 step, cfg outputs' shift hold 35 ps      every shift end met flat, but the repair put an
       harder                                              HB1xp67 ahead of each BUFx12f on map_ready for
                                                           shift hold at SS, and flat setup at SS fell to
                                                           +9.4 ps at map4_ready
R33e   R33d without the BUFx12f on map_ready               the HB1xp67 drove the partition pin itself, and
                                                           flat setup at SS fell to -3.5 ps
R33f   two steps (d -24.9 / +20.1 ps), top's inputs 15 ps  flat timing read the harder budgets too and failed
       and outputs 30 ps harder in shift                   -1.6 ps at a cfg input at FF (+13.4 ps against the
                                                           real budget); flat setup at SS +5.1 ps at map4_ready
R33    two steps, the harder budgets only where the        every flat end met in both modes at SS and FF, flat
       partitions are views, a BUFx2 at each ready pin     setup at SS +21.0 ps
=====  ==================================================  ======================================================

The tree's placement figures and the steps of R33 come from its clock tree
stage:

.. code-block:: text

   cts: scan_clk branches built           offset   -85.4 ps at SS,   -17.1 ps at FF
   cts: scan_clk delay buffer 1 on scan_clk_mux, offset -1.5 ps at FF
   cts: scan_clk delay buffer 2 on scan_clk_mux, offset +13.3 ps at FF
   cts: scan_clk tree of 25 cells, held from repair

The ports explain R33b to R33f. Their budgets count from the mean of every
register, but the top's sign-off and repair see only its own registers,
whose mean stands d away. With d at -55 ps at SS the top's view read
map_ready hold 54 ps harder than flat timing and padded it, and read the cfg
outputs 54 ps kinder and left them short. No offset puts d near zero at both
corners, since the mux branch moves d about 1.9 times as much at SS as at
FF. R33 splits it at -24.8 ps and +20.2 ps, makes the top's own ports 20 ps
and 30 ps harder in the sessions that see the partitions as views, and gives
each mapper ready input a BUFx2 that covers shift and func hold without a
hold cell ahead of it.

5 After
=======

Flat timing of R33 on P5e in shift is summarized in the following table, with
the specification's budgets.

===============================================  =========  =========  ==============
Figure                                           SS         FF         Budget SS / FF
===============================================  =========  =========  ==============
u_port0 to u_port7 registers                     606.1 to   362.1 to
                                                 677.6      398.3
top's registers                                  580.6 to   376.9 to
                                                 650.8      429.8
insertion, latest register                       677.6      429.8      800 / 450
latest top less earliest partition register      44.6       67.6       151 / 70
latest partition less earliest top register      97.0       21.5       214 / 104
top's register mean less every register's        -24.8      +20.2
worst hold, shift                                +36.3      +6.1
scan_in hold                                     +143.0     +17.7
scan_out hold                                    +223.2     +123.3
reset removal                                    +121.1     +22.2
===============================================  =========  =========  ==============

The worst shift end at FF runs from u_port2 into
``g_spine[2].u_spine.wr_data_q[2]``. The skew into the top at FF keeps only
2.4 ps of its budget, because the top's registers spread 52.9 ps at FF.

.. image:: tdec_top_scan_tree.png
   :width: 45%

The picture shows R33 with the partitions outlined, the top's cells in grey
and the ``scan_clk`` tree's routed wires and buffers marked. The partition
branch climbs the middle of the column to balance its eight pins, and the
mux branch runs up the spine from the pin on the south edge.

6 Unchecked
===========

* The offset window rests on the spreads of R33 and on the router's estimate
  at placement. Another netlist moves the spreads, and the skew into the top
  at FF has 2.4 ps left.
* The tester's rules for ``scan_en`` and ``scan_mode`` (integration notes,
  section 9) come from one flat run each at SS and FF and were not simulated
  with delays.
* No glitch-free stop stands ahead of the root muxes (R5-1), so the block
  relies on the chip to stop every clock around a change of ``scan_mode``.
