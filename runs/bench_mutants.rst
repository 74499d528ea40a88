.. ============================================================================
.. bench_mutants.rst : mutant runs before and after the bench changes
.. ============================================================================

========================
Testbench: mutant runs
========================

1 Cause
=======

The first mutant run on the ten-run bench missed the bar over all modules::

    all fail 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

Mutants are drawn per instance, and the bench applied its disturbances,
profiles and framings to a few ports only. A mutant in port 6's lane front
end or in port 1's marker lock was therefore never exercised.

2 Fix
=====

Every port now sees all four marker profiles in both framings, a reset of
each lane, an overflow of each lane, cws and chan mismatches, a core reset in
mid-reply, counter deltas of 32 and more, a 32771-block marker spacing and
class-by-class counter clears. Each survivor was rerun alone to show the run
that catches it.

3 Result
========

The figures before and after are listed in the following table.

======================  ========  ========
Draw                    Before    After
======================  ========  ========
all modules             25 of 30  28 of 30
control logic           14 of 20  19 of 20
ten runs, total time    28 s      about 20 s
======================  ========  ========

Three survivors remain, and none can be seen at the ports: a drop-counter
compare of lane 13 that only a refused CLEAR reaches, a lock-loss delta bit
that needs 256 losses between two sweep visits, and a one-cycle delay of
overflow detection that a different lane phase produces in the correct
design too.
