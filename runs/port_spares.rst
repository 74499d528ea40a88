.. ============================================================================
.. port_spares.rst : partition run P5, spare cells and kept lock nets
.. ============================================================================

=========================================
Partition: spare cells and kept lock nets
=========================================

1 Change
========

P5 is P4's partition with five groups of spare cells and with the marker
lock's count compare inputs kept by name, so that the fix of review R3-4
(``count >= spacing_last`` for block A's wrap) can be made in metal alone on
the routed partition. The groups, their sizing and the kept nets are given in
the specification (section 8.4). The RTL, the outline, the channels, the M7
reserve and the pin plan are those of P4.

The plan against the layout is listed in the following table. Each group
stands at the mean location of its anchor cells, and the detailed placement
spread it over a block of 2 to 4.5 um a side.

========  ===========================  =====  ==========  ===================  ===================
Group     Anchor                       Cells  Area (um2)  Place in P5 (um)     Neighbourhood
========  ===========================  =====  ==========  ===================  ===================
lock      nets of the lock's compare   87     8.60        x 211-216, y 15-19   context and lock
                                                                               logic, south-east
settings  ``u_pipe.u_settings.*``      30     3.73        x 176-178, y 17-21   settings copy
deltas    ``u_pipe.u_deltas.*``        32     4.16        x 226-229, y 24-27   delta registers,
                                                                               east
status    ``u_front.pstat_*``,         22     3.00        x 138-141, y 10-13   front end's status
          ``drop_backlog*``                                                    registers, middle
skid      ``u_pipe.u_skid.control*``,  19     2.71        x 218-220, y 44-46   skid control,
          ``valid*``                                                           north-east
ties      TIELOx1, 8 pins each         54     2.35        beside their loads
========  ===========================  =====  ==========  ===================  ===================

The picture ``tdec_port_spares.png`` marks the five blocks on the placed
partition. All lie in the pipeline's logic east of the FIFO fences, none in
an empty area or a fence, and the lock's block stands right above the
context pins at the south-east.

2 What failed on the way
========================

* ``insert_spares`` as first written skipped every pin that is not of use
  SIGNAL, so the flops' CLK pins (use CLOCK) stayed open. It marked each tie
  net dont_touch before its loads were connected, which the database
  refuses, and a scan input tied to such a net could not have been moved by
  the stitching.
  Clock pins now go to the clock net given, the marks are set after all
  connections, and a spare flop's SI loops on its own QN until stitched, as
  the scan swap does. The tree stage's removal of repeaters with open
  outputs would have taken the spare buffers and inverters, and now leaves
  dont_touch cells alone.
* ``set_dont_touch`` on ``u_pipe.u_lock.count[*]`` and ``spacing_last[*]``
  found nothing in synthesis: a flattened instance's ports are no nets of
  their own, and the spacing after the profile select has no name outside
  the lock. Synthesis therefore keeps the lock's wires as a whole. The
  placement's repair then restructured the drivers of ``count[3:0]`` away,
  and their names with them. Holding the 37 nets dont_touch kept the names
  but cost the lock's worst path 19 ps (+41.5 ps against P4's +60.7 ps), so
  the drivers are held instead and repair may buffer the nets.
* The first routed P5 failed global routing at the east edge of the FIFO
  fences (1,155 gcell edges short). The new netlist's lane B FIFO
  took the same fence width as lane A's (61.34 um against P4's 56.38 um),
  and legalization, which pushes each lane port buffer out of the capture
  column, piled both lanes' 514 buffers just past one fence edge, so that
  every lane wire crossed it out and back. Allowing the congestion, the
  router ended with 9,863 markers after six rounds. A routing reservation
  of 0.15 in place of 0.20, a FIFO fence density of 0.52 and placement
  densities of 0.60 to 0.64 did not clear it.
  Buffers at the pins routed cleanly but took 3,532 hold cells against
  1,954 and 54.8% of the core. With each lane's buffers placed inside its
  fence, 2 um from the east edge, global routing ended with no edge short
  and the router with no marker, and the wire out and back still carries
  its share of the hold delay.

3 Cost and timing
=================

The figures before and after are listed in the following table, from the
whole sign-off runs of P4 (release 1.1) and P5 on extracted wires at SS
unless stated. The lock's paths come from the flow's timer on the final
databases.

==================================  ================  ================
Figure                              P4                P5
==================================  ================  ================
synthesized cells                   33,036            32,948
synthesized cell area (um2)         5,568.9           5,569.7
placed cells                        39,378            39,332
cell area (um2)                     6,949.5           6,973.1
utilization, taps included          53.92%            54.10%
hold cells                          1,950             1,984
wire length (um)                    376,625           368,133
setup, func                         +37.3 ps          +34.3 ps
hold, func SS / FF                  +33.2 / +10.1 ps  +36.3 / +11.1 ps
hold, shift SS / FF                 +26.8 / +5.2 ps   +32.4 / +6.1 ps
removal, shift SS / FF              +54.5 / +12.3 ps  +58.2 / +21.8 ps
lock to the write-back register     +60.7 ps          +70.4 ps
lock to the stage-6 flags           +124.3 ps         +115.5 ps
spacing registers through the lock  +165.5 ps         +128.7 ps
through ``wrap_a``                  n/a               +80.5 ps
power at the workload               31.4 mW           30.8 mW
static IR drop                      0.53%             0.41%
==================================  ================  ================

The spares and ties take 244 cells and 24.6 um2, 0.19 points of the core.
The core kept P4's 4,444 sites, which the P5 netlist also fits. The worst
setup path is the context input ``ctx_rd_data[55]`` into the hold buffer, as
in P4, and lies outside the lock. The partition's worst hold is the shift
input ``pcfg_wr_data[27]`` at FF, +6.1 ps, the same end as P4's +5.2 ps, and
the removal of ``rst_n`` at the core reset synchronizer at FF rose from
+12.3 to +21.8 ps.

Every delay cell in P5 was chosen by a hold repair. The 1,993 HB cells are
1,984 cells named ``hold*`` and nine port buffers of ``cnt_chan[3:2]``,
``cnt_sel``, ``ctx_rd_data[64]``, ``[65]``, ``[74]``, ``pcfg_ready`` and
``pcfg_wr_data[26]``, ``[8]``, which were BUFx2 up to the tree stage and
became HB1 or HB2 in the route stage. The delay cells are barred
everywhere but in the hold passes, and the routed repair runs limits and
setup with them barred, so no HB cell drives a net that only a limit or a
setup repair asked for. Each of the nine drives one or two loads.

4 Sign-off
==========

The whole sign-off of P5, without ``--record``, at commit 26955a6, passed
every check but the record::

    PASS  slack        39 of 39 items passed, 200 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  gatesim      22 of 22 items passed, 1286 s
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 3.6813e+05, recorded as 3.7662e+05 (within 7.53e+03)
    figures: synth_cells=32948 cell_area_um2=6973.1 wire_length_um=3.6813e+05
             power_mw=30.805 setup_slack_ns=0.034323 hold_slack_ns=0.006134
    SIGNOFF FAIL tdec_port (not signed off): 26 passed; failed: record; not applicable:
                 frozen, macros, antenna, rebuilt, levels, goals, faults

The record holds P4's figures. P5's wires are 2.25% shorter, since the lane
wires no longer run past the fence edge, and every other figure lies within
2%. The record is renewed on the final layouts, so this run did not write
it, and the miss stands in ``signoff/pending`` until then. A second whole
run at commit 30fa258, on the same layout (rebuilt bit for bit) and with the
pending row, read the same figures and the verdict::

    SIGNOFF OPEN tdec_port (not signed off): 26 passed; open: record; not applicable:
                 frozen, macros, antenna, rebuilt, levels, goals, faults

Sign-off's structure, equivalence and gate-level simulation
checks needed no entry for the spare cells. The worst slew is 0.285 ns at a
lane port buffer's input (P4 0.259 ns), under the 0.32 ns limit.

5 Open and unchecked
====================

* The record's wire length, as above.
* The fix of review R3-4 itself is not made here. The lock's group was
  sized from the compare synthesized for area, not placed and timed, so
  whether it meets the +80.5 ps through ``wrap_a`` rests on the fix.
* The top was not rebuilt on P5. The scan shift check passed on P5's
  netlist alone and inside R31's top netlist (16 chains), and the floorplan
  check passed on P5 (54.10%).
