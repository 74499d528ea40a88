.. ============================================================================
.. top_tree_and_access.rst : top runs R1 to R16
.. ============================================================================

=====================================================
Top: clock tree across the hierarchy and pin access
=====================================================

1 Clock tree (R1 to R9)
=======================

The first tree was built in one call on core_clk. The tree builder took the
top's root mux as a plain sink of the trunk, balanced it against the
partition pins and hung a ten-level register tree behind it, so the top's
registers were clocked one register tree late::

    slow    partition pins                 329.6     334.8     338.8
    slow    top registers                  839.8     850.8    1030.2

Hold repair then ran out of buffers (8,615). The register tree is now built
first and the trunk in a second call, which balances each sink against what
lies behind it, the register tree behind the mux and the partition's own
insertion from its view. The register files are taken off the clock net
before the tree and get a clock buffer each afterwards. Hung directly on a
leaf (R8), four pins loaded it to 122 fF and put its registers 70 ps late.

The insertion at SS is listed in the following table.

====  ======================  ============================  ===========================
Run   Top registers (ps)      Partition registers (ps)      Skew across levels SS / FF
====  ======================  ============================  ===========================
R1    840 to 1030             330 to 339, no tree in view   701 / 397
R3    358 to 472              407 to 426, no tree in view   115 / 87
R13   475 to 565              519 to 533                    90 / 64
====  ======================  ============================  ===========================

2 Pin access (R4 to R13)
========================

The partitions first stood off the top's 0.048 um M4 grid, so none of their
M4 pins met a track::

    [ERROR DRT-0073] ... 2896 pins have none (fakeregfile_128x64/raddr_in[0] E: 4, ...
    tdec_port/map_data[0] N: 8, ...)

They now stand on a 0.192 um grid, which fits M4 and M6. The 128x64 macros
turned east-west kept 632 pins without access, and R90 and MYR90 left all
840, because a quarter turn leaves their 0.024 um M4 pin squares across the
tracks. They now stand upright in one row in a 38.8 um strip, which makes the
block 548.1 um tall instead of 522.8 um. Each register file also starts half
an M5 pitch off the M5 tracks, because a track over a pin drew vias into it
and broke the end-of-line rules (R11, 1,494 markers). Soft placement
blockages along the partitions' east edges and over the channel mouths
brought the markers to 374 (R12), and a second detailed-route call clears
them (R13).

3 Hold on extracted wires (R13 to R16)
======================================

A try of R13 with slack and electrical only failed::

    FAIL  electrical   fail port_buffers: 4254 ports meet logic with no buffer or pad between
    FAIL  slack        fail hold/shift/FF: -0.003308 ns, cfg_in_valid to u_cfg_decoder.u_in.main_valid_q

The hold margin went from 10 to 15 ps (R14), a repair on extracted wires
after the detailed route closed map*_ready into the partitions (R15), and a
hold cell after each scan_in port buffer covers the last shift miss (R16).
The 4,240 lane ports abut their partition pins by design and meet the
partition's port buffer there, which sign-off cannot see through the
partition's timing view; that item is pending with a stand-in check.

4 Open and unchecked
====================

The top's own cells (46,704 at R16) exceed the 30,000 planned size, because
of repeaters on wires of up to 520 um and hold cells. Only the synthesized
netlist is held to the size limit, where the top has 22,810 cells.
