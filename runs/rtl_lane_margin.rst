.. ============================================================================
.. rtl_lane_margin.rst : lane holding words, map output gates, reset check
.. ============================================================================

==============================================
RTL: lane FIFO margin and the map output entry
==============================================

1 Lane FIFO margin
==================

With one holding register per lane, the lane whose block became visible
first could not pop its FIFO until its partner's block arrived, so a slot was
written again only 6 lane cycles after its previous write, and a
synchronizer resolving a cycle late made that 7 at a depth of 6. The lane
bench (tests/lane_front/run.sh) models a late resolution as a bit that
changed within a window before the sampling edge keeping its old value for
one more cycle, with probability one half. A second holding word lets the
lane pop as soon as its head is visible.

The lane bench results are listed in the following table, each over random
phase relations of both lanes and the core at full rate.

==============================  ==================  ================
Late-resolution window          One holding word    Two holding words
==============================  ==================  ================
80 ps, 100 cases                0 dropping          0 dropping
200 ps, 100 cases               2 dropping          0 dropping
==============================  ==================  ================

Depth 5 with two holding words still drops at 74% bursts with the lanes 100
ppm apart (11 of 40 cases) and depth 4 at full rate (40 of 40), so the depth
stays 6. The sweeps of full rate, bursts at +-100 ppm, pauses, slips, head
mismatches, resets and the accept input all pass (15 of 15 sweeps).

2 Map output entry
==================

At the first placement map_ready reached the skid buffer's 537 output flop
enables through a buffer tree and arrived at 953 ps::

    460.00  460.00 ^ input external delay
     52   44.50  103.64   87.58  753.49 ^ rebuffer2096/Y (BUFx8_ASAP7_75t_R)
                 16.51    0.02  953.75 ^ u_pipe.u_skid.data[334]/D (SDFHx1_ASAP7_75t_R)

The data part of the output entry now loads through eight clock gates whose
enable is map_ready or an empty entry, so the pin drives one OR gate and
eight gate enables. The partition met timing after the change (P3, setup WNS
+23.8 ps at SS), and the path is no longer among the worst.

3 Reset of the output control field
===================================

The four-state reset check (make check-reset) found map*_keep unknown from
reset until the first beat, because the output entry loaded whatever the
pipeline held while it was empty::

    24963: unknown control output: ... map_valid 00000000 keep xxxxxxxxxxxxxxxx
    FAIL  204 cycles sampled from the end of reset, 200 with an unknown control output

The keep and tag field now resets and loads zero when nothing is pushed::

    PASS  204 cycles sampled from the end of reset, 0 with an unknown control output

All ten testbench runs pass after each of these changes.
