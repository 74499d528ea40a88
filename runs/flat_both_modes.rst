.. ============================================================================
.. flat_both_modes.rst : flat timing in func and shift, R32 and R33
.. ============================================================================

=========================
Flat timing in both modes
=========================

1 Change
========

``make check-flat`` timed func alone, and read the 4,256 abutted lane nets
without their partition wire. It now times func and shift, each at SS and FF
in a session of its own, with the top's constraints of that mode on both
levels' netlists and sign-off's extraction, and joins each lane net to its
partition wire as the view correlation check does. Shift adds no exception,
and a scan flop's D input is timed as the levels' shift constraints time it.
In shift the check judges every end, the scan ports against their 0 to
3.0 ns budgets, the reset ends, the lockup latches, the scan-flop D and SI
inputs, the ``scan_clk`` insertion and the skew between the levels'
registers in each direction, and how far each level's registers stand from
the mean. The checks are described in "Chixoy-TDEC physical and gate
checks", sections 2 and 5.

``make check-scan-enable`` is a separate run at SS and FF with ``scan_en``
and ``scan_mode`` taken as data, which gives their latest and earliest
arrival at every scan enable, clock-gate test enable, root mux select and
reset bypass select.

2 The check on a bad input
==========================

Release 1.2 (R32 on P5e) is the check's bad input, since the top never built
``scan_clk`` there. Func passed exactly as before (setup +21.0 ps at SS, hold
+36.3 / +11.1 ps, ``core_clk`` insertion 505.3 ps, skew 80.2 / 56.5 ps), and
shift failed at both corners, 11 judgements at FF among them:

.. code-block:: text

   FAIL  scan_clk insertion FF        580.1 ps, limit 450 ps
   FAIL  scan_clk skew into top FF    353.4 ps, latest top register less earliest partition register, limit 70 ps
   FAIL  shift hold FF                -246.5 ps at g_spine[0].u_spine.wr_data_q[51]$_DFF_P_/D, TNS -188813.2 ps
   FAIL  scan_in hold FF              -126.7 ps at u_cfg_decoder.u_in.spare_q[23]$_DFFE_PP_/SI
   FAIL  scan_out hold FF             -11.0 ps at scan_out[0]
   FAIL  reset ends removal FF        -104.4 ps at u_reset_sync.sync_stage1$_DFF_PN0_/RESETN (228 pins)

With the join turned off in a copy of the scripts, every session failed on
"0 joined". The join moves only the lane figures, as listed in the following
table (R32, worst lane input in ps).

=====================  ================  ================
Lane inputs            Without the join  With the join
=====================  ================  ================
func setup SS / FF     +254.8 / +434.6   +249.6 / +421.1
func hold SS / FF      +67.6 / +13.3     +79.0 / +23.1
shift hold SS / FF     -58.3 / -41.3     -45.2 / -28.5
=====================  ================  ================

The partition's wire adds resistance that the top's driver sees, which slows
the lane inputs by a few ps for setup and raises their hold by about 10 ps.
No flat figure outside the lanes moved, since every worst end lies elsewhere.

3 Figures on R33
================

Flat timing of R33 on P5e is listed in the following table beside release
1.2's, with the specification's limits and, in brackets, the release's own
aims.

===================================  ==========  ==========  =====================
Figure                               R32         R33         Limit (aim)
===================================  ==========  ==========  =====================
func setup, SS                       +21.0 ps    +21.0 ps    0 ps (+10 ps)
func hold, SS / FF                   +36.3 /     +36.3 /     0 ps (+5 ps)
                                     +11.1 ps    +11.1 ps
core_clk insertion, SS               505.3 ps    497.9 ps    595 ps (570 ps)
core_clk skew, SS / FF               80.2 /      70.2 /      100 ps
                                     56.5 ps     52.9 ps
shift setup, SS / FF                 +3.24 /     +3.32 /     0 ps
                                     +3.60 ns    +3.63 ns
shift hold, SS / FF                  -406.5 /    +36.3 /     0 ps
                                     -246.5 ps   +6.1 ps
scan_in hold, SS / FF                -165.8 /    +143.0 /    0 ps
                                     -126.7 ps   +17.7 ps
scan_out hold, SS / FF               +14.3 /     +223.2 /    0 ps
                                     -11.0 ps    +123.3 ps
reset removal, SS / FF               -129.2 /    +121.1 /    0 ps
                                     -104.4 ps   +22.2 ps
lockup latch D hold, SS / FF         +133.1 /    +133.1 /    0 ps
                                     +56.4 ps    +56.4 ps
scan_clk insertion, SS / FF          1038.0 /    677.6 /     800 / 450 ps
                                     580.1 ps    429.8 ps
===================================  ==========  ==========  =====================

The func figures with the lane wire joined read as release 1.2's without
it, since the worst func ends are not lane inputs. The lane inputs' own
func hold rose from +13.3 ps to +23.1 ps at FF with the join on R32, and
reads +24.0 ps on R33.

The mean ``scan_clk`` arrival at the top's own registers, which the top's
shift constraints count from, stood 244.6 ps after that of every register at
SS on R32 and 158.3 ps at FF. On R33 it stands 24.8 ps before it at SS and
20.2 ps after it at FF.

4 scan_en and scan_mode
=======================

The scan enable run on R33 is summarized in the following table, in ps from
a change at the pin. The hold figure is the largest insertion of a load's
own clock less the earliest arrival there.

==========  ===================  ==========  ======  =======  ========  =====
Pin         Loads                Level       Loads   Latest   Earliest  Hold
==========  ===================  ==========  ======  =======  ========  =====
scan_en     scan flop SE, SS     top         6,298   1778.5   69.2      572.6
scan_en     scan flop SE, SS     partitions  88,848  3354.2   716.6     -52.9
scan_en     clock gate TE, SS    partitions  112     2990.2   800.2     -247.8
scan_mode   root mux select, SS  partitions  48      1139.0   354.7
scan_mode   bypass select, SS    partitions  112     1086.0   316.5
scan_en     scan flop SE, FF     top         6,298   848.6    35.8      387.4
scan_en     scan flop SE, FF     partitions  88,848  1582.4   369.1     19.1
scan_mode   root mux select, FF  partitions  48      553.3    167.6
==========  ===================  ==========  ======  =======  ========  =====

The integration notes turn these into the tester's rules (section 9). The
top has no clock gate, and its root mux and bypass select settle within
802 ps at SS.

5 Unchecked
===========

* The SS, TT and FF parasitics that sign-off extracts are the same file at
  both levels, since the kit has a single RC model, so only the cells change
  between the corners.
* The scan enable run measures lockup latches and flops at their rising
  clock, and finds the mux selects by their AO22 pins A1 and B1, as the RTL
  wires them, not by tracing.
* The join was shown to matter on R32 only. R33 was timed with it alone.
