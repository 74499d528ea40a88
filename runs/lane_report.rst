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

The figures were taken by ``make check-lanes`` at commit 14cd85b with local
changes. The files that it read are listed in the following table.

=======================  ==============================================  ============  ================
Input                    File                                            SHA-256       Modified, UTC
=======================  ==============================================  ============  ================
partition layout         build/signoff/tdec_port_eco/layout/final.def    f6ddd2eac03e  2026-12-23 00:55
partition constraints    constraints/tdec_port_func.sdc                  1b1d87e3d2c1  2026-12-22 21:29
partition parasitics SS  build/signoff/tdec_port_eco/parasitics/SS.spef  a94032e62f6c  2026-12-23 00:56
partition parasitics FF  build/signoff/tdec_port_eco/parasitics/FF.spef  a94032e62f6c  2026-12-23 00:56
top layout               build/signoff/tdec_top/layout/final.def         4b5cbb479dad  2026-12-23 00:10
partition abstract       build/tdec_port_eco/tdec_port.lef               41e83b6e19e8  2026-12-23 00:21
partition view SS        build/tdec_port_eco/tdec_port_slow.lib          c709cdb6c6bd  2026-12-23 00:21
partition view FF        build/tdec_port_eco/tdec_port_fast.lib          528b8847675d  2026-12-23 00:22
top parasitics SS        build/signoff/tdec_top/parasitics/SS.spef       92d36468b2e3  2026-12-23 00:11
top parasitics FF        build/signoff/tdec_top/parasitics/FF.spef       92d36468b2e3  2026-12-23 00:11
=======================  ==============================================  ============  ================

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
A     SS      249.6  82.1  156.0      3.1   264
B     SS      282.5  79.0  157.9      2.7   264
A     FF      421.1  23.1  90.7       3.4   264
B     FF      423.8  24.3  90.9       2.9   264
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
0     0     A     SS      249.6  82.1  156.0      3.1   PASS
1     0     B     SS      282.5  79.0  157.9      2.7   PASS
2     1     A     SS      249.6  82.1  156.0      3.1   PASS
3     1     B     SS      282.5  79.0  157.9      2.7   PASS
4     2     A     SS      249.6  82.1  156.0      3.1   PASS
5     2     B     SS      282.5  79.0  157.9      2.7   PASS
6     3     A     SS      249.6  82.1  156.0      3.1   PASS
7     3     B     SS      282.5  79.0  157.9      2.7   PASS
8     4     A     SS      249.6  82.1  156.0      3.1   PASS
9     4     B     SS      282.5  79.0  157.9      2.7   PASS
10    5     A     SS      249.6  82.1  156.0      3.1   PASS
11    5     B     SS      282.5  79.0  157.9      2.7   PASS
12    6     A     SS      249.6  82.1  156.0      3.1   PASS
13    6     B     SS      282.5  79.0  157.9      2.7   PASS
14    7     A     SS      249.6  82.1  156.0      3.1   PASS
15    7     B     SS      282.5  79.0  157.9      2.7   PASS
0     0     A     FF      421.1  23.1  90.7       3.4   PASS
1     0     B     FF      423.8  24.3  90.9       2.9   PASS
2     1     A     FF      421.1  23.1  90.7       3.4   PASS
3     1     B     FF      423.8  24.3  90.9       2.9   PASS
4     2     A     FF      421.1  23.1  90.7       3.4   PASS
5     2     B     FF      423.8  24.3  90.9       2.9   PASS
6     3     A     FF      421.1  23.1  90.7       3.4   PASS
7     3     B     FF      423.8  24.3  90.9       2.9   PASS
8     4     A     FF      421.1  23.1  90.7       3.4   PASS
9     4     B     FF      423.8  24.3  90.9       2.9   PASS
10    5     A     FF      421.1  23.1  90.7       3.4   PASS
11    5     B     FF      423.8  24.3  90.9       2.9   PASS
12    6     A     FF      421.1  23.1  90.7       3.4   PASS
13    6     B     FF      423.8  24.3  90.9       2.9   PASS
14    7     A     FF      421.1  23.1  90.7       3.4   PASS
15    7     B     FF      423.8  24.3  90.9       2.9   PASS
====  ====  ====  ======  =====  ====  =========  ====  =======

Every lane meets its limits at SS and FF.
