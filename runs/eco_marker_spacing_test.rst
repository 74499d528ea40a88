.. ============================================================================
.. eco_marker_spacing_test.rst : testbench run for the marker spacing ECO
.. ============================================================================

=================================
ECO: marker spacing testbench run
=================================

1 Case
======

In release 1.1 a locked channel whose block count already stands at or above
a shorter spacing written to its profile counts on to 2\ :sup:`18` before its
next marker check, so it passes markers as data for up to 2\ :sup:`18` of its
blocks (design review R3-4, interface section 11.5). The ECO's RTL patch makes
``tdec_marker_lock`` wrap a count that stands at or beyond the last position
of the spacing (spacing - 1), so the next block of the channel is position 0
and is checked for a marker.

The testbench's twelfth run, ``marker_spacing``, writes such a spacing in
traffic. Its settings are listed in the following table.

=========================  ===================================================
Setting                    Value
=========================  ===================================================
profile 1, before          spacing 251, group length 2
profile 1, after           spacing 13, group length 2, one WRITE of 0x102
lock_good, lock_bad        2, 3
channels                   one per port, (5p + 1) mod 16 on profile 1, Clause
                           119 on even ports and Clause 91 on odd ports
load                       one pair every cycle on every port, map_ready high
=========================  ===================================================

The source starts each port's channel at its own marker position, and the
WRITE is sent once every channel is locked and port 0 is about to send
position 110 to 116. The counts at the change then stand between 44 and 214.

2 Checks
========

The testbench's predictor and the reference model both take the ECO's rule.
After a block whose count stands at or beyond the last position the count is
0, and that block is handled at its own count. For every beat, the scoreboard
finds the latest pair of the port from which the new spacing explains the
beats, as it does for a map entry written in traffic, within the bounds of
the interface's section 11.4. Every beat presented at or before edge P + 1
must carry the old spacing and every pair with a block captured after edge P
the new one. P is the edge at which the status word of the WRITE transfers,
because cfg_out_ready stays high (interface, section 9.2). Removed blocks,
error blocks and data are compared beat by beat, and the lock-loss, drop and
resync counters are read back at the end. No earlier run writes a global
setting in traffic.

The run also fails when a channel is not locked with a count of 13 or more at
its first pair under the new spacing, so it cannot pass without meeting the
case, and when a channel carries no data 300 to 600 cycles after the change.
On port 2 the count stands at 12 modulo 13 of the source's new markers, so
that channel finds them at once and keeps its lock. The seven other channels
miss three markers, lose lock once and lock again.

The time bounds were seen to bite. With P taken 10 cycles early or 10 cycles
late in a copy of the testbench, the run failed on every port with "fits
neither spacing 251 nor 13". On the ECO's RTL the last beat with the old
spacing is presented at edge P + 1, exactly at the bound, and the first pair
with the new one was captured 8.3 cycles before P.

The testbench now opens its vector cases in the ``tests/cases`` folder beside
its own ``tb`` folder, which it finds from the path that it was compiled
from. The copy under ``build/eco/src`` therefore reads its own cases when it
runs from the repository root, and the released testbench still reads
``tests/cases``. A copy without ``errors.set`` failed the errors run with
"cannot open" on its own path while the root's file was present. The patched
model writes the committed vectors byte for byte, so no case file changes.

The reference model has six new tests of the rule (``ShorterSpacing``). All
six fail on release 1.1's model, and the 20 tests pass in 1.0 s on the ECO's.

3 Release 1.1 RTL
=================

The run was made with the RTL from ``rtl/`` and the patched testbench from
``build/eco/src``, through a copy of ``designs/tdec_port_eco.json`` whose
design files are those of ``rtl/`` and with the partition's limits. The bench
check failed on ``marker_spacing`` alone::

    FAIL  bench        16 of 17 items passed, 30 s
            fail run/test=marker_spacing: BENCH FAIL marker_spacing: 20 errors

The first lines of the run's log are::

    ERROR at 691.165 ns, core cycle 734: port 0: beat 311 fits neither spacing 251 nor 13 of profile 1 in pair order and time
    ERROR at 691.165 ns, core cycle 734: port 0 beat 311 (pair 312, chan 1): expected keep 01 tag 2a, got keep 11 tag 2a
        block 4 expected 00000000000000000 got 26a3428533b60c785
        block 5 expected 00000000000000000 got 28fb92ce9d1f2d199
        block 6 expected 00000000000000000 got 368040009b22bda66
        block 7 expected 00000000000000000 got 368040009b3b2635a

Pair 312 is the first pair that every bound puts under the new spacing. Its
channel's count stood at 122, so its lane B block is position 0 and must be
removed. The release 1.1 RTL counted on and passed it as data, and every port
failed in the same way.

4 ECO RTL
=========

With ``designs/tdec_port_eco.json`` every run passed::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 31 s
    SIGNOFF PARTIAL tdec_port_eco_eco (not signed off): 2 passed

``designs/tdec_top_eco.json``, with the top's limits and its two register
file models, passed design and bench (31 of 31 items) and coverage, with
99.763% of lines and 98.798% of branches as in release 1.1 and the same five
items uncovered. The channels at their first pair under spacing 13 are listed
in the following table.

======  =======  =====  ===========  ===========
Port    Channel  Count  Lock losses  Data beats
                                     after
======  =======  =====  ===========  ===========
0       1        104    1            277
1       6        54     1            277
2       11       155    0            277
3       0        204    1            277
4       5        74     1            277
5       10       134    1            276
6       15       214    1            277
7       4        44     1            277
======  =======  =====  ===========  ===========

Every port took the new spacing from pair 303 on. The counts, and port 2's
kept lock, were the same with testbench seeds 2 to 7 and with random and
all-ones initial values.

5 Run times
===========

The simulation times of the bench check are listed in the following table.

=======================  ===============  ===============
Run                      Release 1.1 RTL  ECO RTL
=======================  ===============  ===============
marker_spacing           0.13 s (fails)   0.24 s
markers, the longest     3.14 s           3.11 s
all runs                 9.7 s            10.1 s
=======================  ===============  ===============

The bench check, with its build on four threads, took 30 s and 31 s.

6 Not checked
=============

No run covers a searching channel whose count stands above a new spacing.
Its blocks leave as error blocks or are removed either way, so only the cycle
at which it locks can differ, and the model tests cover it. No spacing with a
group length of at least the spacing is written in traffic. In that case the
block that finds the stale count is processed as data where its count is
beyond the group, so the interface's wording must not say that this block is
taken as the last position. The ports run in step, so all eight switch at the
same pair. Mutants and gate-level runs were not made with the new run.
