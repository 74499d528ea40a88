.. ============================================================================
.. lane report : setup, hold, insertion and skew of the sixteen lanes
.. ============================================================================

===============
Per-lane timing
===============

Chixoy-TDEC takes sixteen source-synchronous lanes, two into each of the
eight instances of the port partition tdec_port. This report gives, at SS
and FF, the setup and hold slack over each lane's 264 input pins, the
insertion of its forwarded clock from the lane clock pin to its 264 capture
flops, and the skew across those flops.

1 Run
=====

The figures were taken by ``make check-lanes`` at commit cfd4e4d with local
changes. The files that it read are listed in the following table.

=======================  ==========================================  ============  ================
Input                    File                                        SHA-256       Modified, UTC
=======================  ==========================================  ============  ================
partition layout         build/signoff/tdec_port/layout/final.def    03329f777338  2026-12-24 02:11
partition constraints    constraints/tdec_port_func.sdc              1b1d87e3d2c1  2026-12-24 00:44
partition parasitics SS  build/signoff/tdec_port/parasitics/SS.spef  79ae70be6968  2026-12-24 02:12
partition parasitics FF  build/signoff/tdec_port/parasitics/FF.spef  79ae70be6968  2026-12-24 02:12
top layout               build/signoff/tdec_top/layout/final.def     72ca11b6d5d4  2026-12-24 04:12
partition abstract       build/tdec_port/tdec_port.lef               a6e5998ccb17  2026-12-24 01:21
partition view SS        build/tdec_port/tdec_port_slow.lib          f0678069deb5  2026-12-24 01:21
partition view FF        build/tdec_port/tdec_port_fast.lib          e71c69f2bb84  2026-12-24 01:21
top parasitics SS        build/signoff/tdec_top/parasitics/SS.spef   db067f57c723  2026-12-24 04:12
top parasitics FF        build/signoff/tdec_top/parasitics/FF.spef   db067f57c723  2026-12-24 04:12
=======================  ==========================================  ============  ================

2 Figures by level
==================

Every port is the same hardened partition, placed eight times, and the lane
pins of each instance abut the top's lane pins. Lanes A and B are therefore
measured once, on the partition with its own constraints and parasitics,
and their figures repeat in all eight instances. Lane k is lane A of port
k/2 for even k and lane B for odd k. The top adds only its own wire from
each lane pin to the partition pin, timed with an ideal driver because the
partition's figures already count a driving cell at its pins. That wire is
about 0 ps where the pins abut. The source of each figure is listed in the
following table.

===========  ========================================  ===============================================
Figure       Partition, lanes A and B                  Top, each lane
===========  ========================================  ===============================================
setup slack  worst over the 264 input pins             less latest data wire, plus earliest clock wire
hold slack   worst over the 264 input pins             plus earliest data wire, less latest clock wire
insertion    latest capture flop arrival from the pin  plus latest clock wire
skew         spread of the latest capture arrivals     none
===========  ========================================  ===============================================

The partition's figures are listed in the following table, in ps.

====  ======  =====  ====  =========  ====  =====
Lane  Corner  Setup  Hold  Insertion  Skew  Flops
====  ======  =====  ====  =========  ====  =====
A     SS      254.2  69.1  160.9      1.9   264
B     SS      279.6  95.8  158.5      2.4   264
A     FF      429.7  13.4  90.9       2.2   264
B     FF      428.8  31.6  90.6       2.5   264
====  ======  =====  ====  =========  ====  =====

The top's wires from each lane pin to its partition pin are listed in the
following table, in ps.

====  ====  ======  ========  ========  =========  =========
Lane  Port  Corner  Data max  Data min  Clock max  Clock min
====  ====  ======  ========  ========  =========  =========
0     0     SS      0.0       0.0       0.0        0.0
1     0     SS      0.0       0.0       0.0        0.0
2     1     SS      0.0       0.0       0.0        0.0
3     1     SS      0.0       0.0       0.0        0.0
4     2     SS      0.0       0.0       0.0        0.0
5     2     SS      0.0       0.0       0.0        0.0
6     3     SS      0.0       0.0       0.0        0.0
7     3     SS      0.0       0.0       0.0        0.0
8     4     SS      0.0       0.0       0.0        0.0
9     4     SS      0.0       0.0       0.0        0.0
10    5     SS      0.0       0.0       0.0        0.0
11    5     SS      0.0       0.0       0.0        0.0
12    6     SS      0.0       0.0       0.0        0.0
13    6     SS      0.0       0.0       0.0        0.0
14    7     SS      0.0       0.0       0.0        0.0
15    7     SS      0.0       0.0       0.0        0.0
0     0     FF      0.0       0.0       0.0        0.0
1     0     FF      0.0       0.0       0.0        0.0
2     1     FF      0.0       0.0       0.0        0.0
3     1     FF      0.0       0.0       0.0        0.0
4     2     FF      0.0       0.0       0.0        0.0
5     2     FF      0.0       0.0       0.0        0.0
6     3     FF      0.0       0.0       0.0        0.0
7     3     FF      0.0       0.0       0.0        0.0
8     4     FF      0.0       0.0       0.0        0.0
9     4     FF      0.0       0.0       0.0        0.0
10    5     FF      0.0       0.0       0.0        0.0
11    5     FF      0.0       0.0       0.0        0.0
12    6     FF      0.0       0.0       0.0        0.0
13    6     FF      0.0       0.0       0.0        0.0
14    7     FF      0.0       0.0       0.0        0.0
15    7     FF      0.0       0.0       0.0        0.0
====  ====  ======  ========  ========  =========  =========

3 Results
=========

The sixteen lanes are listed in the following table, in ps. The limits are a
slack of at least 0 ps, an insertion of at most 350 ps and a skew of at
most 80 ps across the 264 capture flops of a lane.

====  ====  ====  ======  =====  ====  =========  ====  =======
Lane  Port  Side  Corner  Setup  Hold  Insertion  Skew  Verdict
====  ====  ====  ======  =====  ====  =========  ====  =======
0     0     A     SS      254.2  69.1  160.9      1.9   PASS
1     0     B     SS      279.6  95.8  158.5      2.4   PASS
2     1     A     SS      254.2  69.1  160.9      1.9   PASS
3     1     B     SS      279.6  95.8  158.5      2.4   PASS
4     2     A     SS      254.2  69.1  160.9      1.9   PASS
5     2     B     SS      279.6  95.8  158.5      2.4   PASS
6     3     A     SS      254.2  69.1  160.9      1.9   PASS
7     3     B     SS      279.6  95.8  158.5      2.4   PASS
8     4     A     SS      254.2  69.1  160.9      1.9   PASS
9     4     B     SS      279.6  95.8  158.5      2.4   PASS
10    5     A     SS      254.2  69.1  160.9      1.9   PASS
11    5     B     SS      279.6  95.8  158.5      2.4   PASS
12    6     A     SS      254.2  69.1  160.9      1.9   PASS
13    6     B     SS      279.6  95.8  158.5      2.4   PASS
14    7     A     SS      254.2  69.1  160.9      1.9   PASS
15    7     B     SS      279.6  95.8  158.5      2.4   PASS
0     0     A     FF      429.7  13.4  90.9       2.2   PASS
1     0     B     FF      428.8  31.6  90.6       2.5   PASS
2     1     A     FF      429.7  13.4  90.9       2.2   PASS
3     1     B     FF      428.8  31.6  90.6       2.5   PASS
4     2     A     FF      429.7  13.4  90.9       2.2   PASS
5     2     B     FF      428.8  31.6  90.6       2.5   PASS
6     3     A     FF      429.7  13.4  90.9       2.2   PASS
7     3     B     FF      428.8  31.6  90.6       2.5   PASS
8     4     A     FF      429.7  13.4  90.9       2.2   PASS
9     4     B     FF      428.8  31.6  90.6       2.5   PASS
10    5     A     FF      429.7  13.4  90.9       2.2   PASS
11    5     B     FF      428.8  31.6  90.6       2.5   PASS
12    6     A     FF      429.7  13.4  90.9       2.2   PASS
13    6     B     FF      428.8  31.6  90.6       2.5   PASS
14    7     A     FF      429.7  13.4  90.9       2.2   PASS
15    7     B     FF      428.8  31.6  90.6       2.5   PASS
====  ====  ====  ======  =====  ====  =========  ====  =======

Every lane meets its limits at SS and FF.
