.. ============================================================================
.. bench_mutants.rst : mutant runs before and after the bench changes
.. ============================================================================

========================
Testbench: mutant runs
========================

1 First round
=============

The first mutant run on the ten-run bench missed the bar over all modules::

    all fail 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

Mutants are drawn per instance, and the bench applied its disturbances,
profiles and framings to a few ports only. A mutant in port 6's lane front
end or in port 1's marker lock was therefore never exercised. Every port now
sees all four marker profiles in both framings, a reset of each lane, an
overflow of each lane, cws and chan mismatches, a core reset in mid-reply,
counter deltas of 32 and more, a 32771-block marker spacing and class-by-class
counter clears. The draw then gave 28 of 30 and 19 of 20.

2 Second round
==============

2.1 Survivors
-------------

``signoff run signoff/tdec_top.toml --only mutants`` on the ten-run bench
named three survivors::

    note: survivor 11 (all): rtl/tdec_status.sv:63: u_status.clr_addr[4] stuck at 0 in 'clr_addr == 5'(k)', in the logic of u_status.drop_count_q
    note: survivor 25 (all): rtl/tdec_spine_port.sv:194: g_spine[0].u_spine.cnt_delta[38] stuck at 0 (Yosys's $dff, pin Q, bit 8 of 10)
    note: survivor 90 (control): rtl/tdec_lane_fifo.sv:126: u_port2.u_front.gen_lane[1].u_fifo.write_drop stuck at 1 as the condition of 'if (write_drop) begin', in the logic of u_port2.u_front.gen_lane[1].u_fifo.drop_code

Each was worked through against the interface document for an input that
shows it at a port. None was found, for the reasons below.

Survivor 11 is the compare of lane 13 (``k`` = 13). With bit 4 ignored, a
status clear at index 29 would also clear lane 13's drop counter. Index 29 is
address 0x21D, the status of port 5, which is read-only. The configuration
decoder checks the whole range of a CLEAR before any side effect and raises
the status clear strobe only for ranges inside 0x200 to 0x217, so the strobe
never carries an index above 23. The config run now sends a CLEAR of 0x21D,
which is answered with status 2 and reaches no register.

Survivor 25 is bit 8 of port 0's loss delta as the spine samples it. It rises
only when one channel counts 256 lock losses between two visits of its row. A
channel loses lock at most once per pair, because a loss needs a locked channel
and only a pattern block relocks it, so a port counts at most one loss per
core cycle. The sweep visits every row once in 128 cycles plus one cycle for
each counter read in between, and the decoder serves counter reads one word at
a time. In a probe of the bench, back-to-back 255-word counter READs stretched
the visit period of row 0 to 138 cycles at most. A stream of patterns and
misses with spacing 1 and both thresholds at 1 therefore gives at most 138
losses per visit, and the bit never rises.

Survivor 90 keeps lane 5's Gray drop count one step above the drop total. Each
drop then reaches the core side one lane cycle late, and each release of the
lane side adds one step that no block caused. That step reaches the core side
about five cycles after the release, while the core side counts drops only
from the tenth core edge after it, so the step is absorbed. The interface
requires every lane clock to run from the assertion to the release of each
reset, which keeps this order. The late overflow moves only the cycle in which
the resync starts, which rests on synchronizer timing that the interface
leaves free, and a different phase of the lane clock moves it in the same way.
A scratch run with lane 5's clock stopped across the release of its reset,
which the interface forbids, did show the step as one extra drop of lane 5.

2.2 Bench changes
-----------------

The settings_change run rewrites the channel map entry of one channel on every
port six times in full-rate traffic, 48 changes in all: framing, profile,
enable off and on, tag alone, and framing with profile. Every beat of the channel must match the pair processed
with the old or the new entry as a whole, the switch must happen once, every
beat presented by edge C + 3 must carry the old entry and every pair with a
block captured after edge C - 2 the new one. Counters are read back exactly
at the end. The run caught four faulty copies of the spine's map slice (an
entry seen one edge early, one seen 16 cycles late, late and current entries
alternating by cycle, and the tag taken from the late entry). All but the
alternating copy passed the config and channel_pattern runs, which also change
map entries in traffic.

3 Result
========

The figures are listed in the following table. The second round's figures
come from ``signoff run signoff/tdec_top.toml --only mutants`` before and
after the bench changes, and the run times from ``tb/run_bench.sh all``.

=====================  =============  ==============  ===============
Figure                 First round    Second round,   Second round,
                       before         before          after
=====================  =============  ==============  ===============
all modules            25 of 30       28 of 30        28 of 30
control logic          14 of 20       19 of 20        19 of 20
runs                   10             10              11
run time, all runs     28 s           about 20 s      19 s
=====================  =============  ==============  ===============

The build takes about 65 s more on four threads. With the eleven runs, the
bench check passes in 47 s and the coverage check gives 99.8% of lines and
98.8% of branches.

The three survivors of section 2.1 remain. Writes of the global settings in
traffic are not checked by any run.
