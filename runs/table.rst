.. ============================================================================
.. table.rst : layout and sign-off runs of both levels
.. ============================================================================

Run table

1 Partition tdec_port

The runs of the partition are listed in the following table. Setup is at SS
and hold at SS and FF in the functional mode unless stated, in ps, on
extracted wires after the finish stage. Overflow is that of the last global
route before detailed routing, and DRC counts the router's markers.

===  =======  =========  ===  =======  =======  ==========  ========  ===  ==========  ========================================
Run  Stage    Setup WNS  TNS  Hold SS  Hold FF  Shift hold  Overflow  DRC  Cell area   Result
===  =======  =========  ===  =======  =======  ==========  ========  ===  ==========  ========================================
P0   place    +58.9      0    n/a      n/a      n/a         0         n/a  6,488 um2   ideal clocks, the trial of the outline
P1   final    +26.0      0    +33.4    +12.3    -69.7       160       0    7,354 um2   sign-off slack fails in shift
P2   final    +20.6      0    +27.9    +6.2     +5.3        1         0    7,311 um2   slack and electrical pass
P3   final    +23.8      0    +35.0    +9.5     +6.0        0         0    7,246 um2   whole sign-off, 25 pass, 2 fail
P4   final    +40.2      0    +33.4    +10.3    +10.3       0         0    6,988 um2   2:1 outline, lane fences, SIGNOFF PASS
P5   final    +39.3      0    +36.4    +11.6    +10.3       0         0    7,011 um2   spares and kept lock nets, SIGNOFF PASS
P5e  ECO      +26.2      0    +36.4    +11.6    +10.3       0         0    7,011 um2   R3-4 on 54 spares, 113 nets again, PASS
P6a  route    n/a        n/a  n/a      n/a      n/a         0         426  n/a         patched RTL; lane A's write muxes mapped
                                                                                       as INV and AO32, congestion 7,295, stopped
P6   final    +25.0      0    +29.8    +11.5    +11.1       0         0    7,006 um2   patched RTL (R3-4, R6-1), SIGNOFF PASS
===  =======  =========  ===  =======  =======  ==========  ========  ===  ==========  ========================================

2 Top tdec_top

The runs of the top are listed in the following table, with the flow's own
figures on extracted wires for R13 to R16 and at the named stage before
that. Cells are the top's own.

====  ==========================  =========  =======  =======  ========  =====  ======  ==================================================
Run   Stage                       Setup WNS  TNS      Hold     Overflow  DRC    Cells   Result
====  ==========================  =========  =======  =======  ========  =====  ======  ==================================================
R1    tree, one call              -469.8     -36,784  -576.8   n/a       n/a    46,336  top registers 500 ps behind the partition pins
R3    tree, two calls             +0.7       0        +10.1    n/a       n/a    39,959  register tree first, trunk balanced behind the mux
R4    global route, 0.25          n/a        n/a      n/a      4,059     n/a    n/a     stopped before repair
R6    detailed route start        +25.3      0        +10.4    4         n/a    42,000  2,896 pins without access point
R11   detailed route              -44.8      -137     +10.0    0         1,494  49,735  upright counter macros
R12   detailed route              +10.7      0        +10.1    0         374    48,768  keep-outs at partition pins, macros off M5 tracks
R13   final, GDS                  -0.2       -0.3     +9.5     0         0      49,678  second detailed route call clears the markers
R15   final, GDS                  +15.1      0        +12.5    0         0      47,288  repair on extracted wires after detailed route
R16   final, GDS, whole sign-off  +21.2      0        +15.2    0         0      46,704  hold cell after each scan_in port buffer
ECO   ECO on R16, whole sign-off  +18.5      0        +14.7    0         0      46,808  25 pass, ir (5.48%) and record fail, 3 open
R17   tree, new outline           -0.0       0        +15.0    n/a       n/a    41,446  trunk 366 ps to the partition pins
R18   final, GDS, three ECOs      +1.2       0        +13.1    0         0      49,255  LVT tree, macro straps; ECO buffers -117.7 ps
R19   ECO on final, whole s-off   +10.1      0        +14.8    0         0      49,412  ir 2.34%, slew and a port buffer fail
R20   final, GDS                  -307.3     -7,745   +8.5     4         51     43,456  M6 straps at 2.7 um full width, stopped
R21   ECO on final, GDS           +34.8      0        +14.5    4         17     47,798  M6 straps 0.16 um wide; markers at pins
R22   ECO on final, sign-off      +6.0       0        +9.7     4         0      45,584  straps clear of partitions; ir 2.02%, slack
R23   detailed route              +0.2       0        +12.2    n/a       135    n/a     second M7 pair in each gap, stopped
R24   ECO on R22, whole s-off     +35.8      0        +9.7     4         0      45,590  26 pass; slew fails, ir 2.02% open
R25   detailed route              -61.9      -144     +11.8    4         27     50,939  one more M7 pair over the upper files, stopped
R26   ECO on final, trial s-off   +0.8       0        +10.3    4         0      54,101  M6 at 2.64 um; ir 1.78%, shift hold -3.1 ps
R27   ECO on R26, whole s-off     +21.8      0        +13.3    4         0      54,243  scan_in hold cells, every gain; see record
R28   ECO on final                +24.5      0        +9.3     4         0      45,024  hold on extracted wires; 5,473 hold cells
R29   ECO on final, whole s-off   +27.5      0        +13.0    4         0      44,576  budgets' register picked on wires; 4,075 hold
R30   ECO on final                +42.6      0        +7.2     4         0      40,438  hold where it misses, 7 ps; s-off hold +2.6 ps
R30b  ECO on final                +30.2      0        +7.2     4         0      39,025  no hold on the placement; s-off hold -1.0 ps
R31   ECO on final, whole s-off   +27.3      0        +16.1    4         0      40,745  16 ps on wires, ready buffers; 2,210 hold cells
R31b  ECO on final                +30.0      0        +16.1    4         0      39,499  no hold on the placement; slew on a delay cell
R31v  sign-off slack on R31       +25.7      0        +8.2     4         0      40,745  P4's views on sign-off's extraction; s-off figures
R32a  ECO on final                +21.7      0        +16.0    4         0      40,710  spares on P4; flat skew 105.0 ps
R32b  ECO on final                +25.5      0        +16.1    4         0      n/a     trees with no skew on purpose; flat skew 84.1 ps
R32c  ECO on final                +23.3      0        +16.1    4         0      40,503  on the P5 draft; flat setup -8.0 ps in u_port3
R32d  ECO on final                +22.2      0        +16.1    4         0      39,965  on P5, old views; s-off hold +4.4 ps
R32p  ECO on final                +22.1      0        +16.1    4         0      39,988  R32d with partition ends padded to 22 ps
R32   ECO on final, whole s-off   +26.0      0        +16.1    0         0      40,879  242 spares on P5; 26 pass, levels (P5's old row)
R32e  sign-off on P5e's views     +27.9      0        +11.9    0         0      40,879  s-off figures; OPEN on tool rows alone
R33a  tree, one scan_clk tree     n/a        n/a      n/a      n/a       n/a    n/a     top 72 / 85 ps behind the partitions at SS / FF
R33b  ECO on final, flat          n/a        n/a      n/a      n/a       0      n/a     two branches; flat cfg_out hold -37.8 ps at SS
R33c  tree, delay loop            n/a        n/a      n/a      n/a       n/a    n/a     loop fed both branches; insertion 962 ps at SS
R33d  ECO on final, flat          n/a        n/a      n/a      n/a       0      n/a     flat setup +9.4 ps, HB1xp67 on map_ready
R33e  ECO on final, flat          n/a        n/a      n/a      n/a       0      n/a     no ready BUFx12f; flat setup -3.5 ps
R33f  ECO on final, flat          n/a        n/a      n/a      n/a       0      n/a     two steps; flat read the harder budgets, -1.6 ps
R33   ECO on final, whole s-off   +26.7      0        +16.1    0         0      40,545  BUFx2 ready delay; OPEN on tool rows alone
R34a  ECO on final, whole s-off   +11.4      0        +16.1    0         0      41,842  on P6; lane bit 4 buffered, routing check fails
R34b  ECO on final, whole s-off   +11.4      0        +15.9    0         0      41,825  lane nets held; flat core_clk skew 103.5 ps
R34c  ECO on final, whole s-off   +15.4      0        +15.9    0         0      n/a     two files a tap; select inverter slew 339 ps
R34d  ECO on final, flat          +15.4      0        +15.9    0         0      n/a     held trees to 270 ps; flat skew into top 80.6
R34   ECO on final, whole s-off   +0.0       0        +15.9    0         0      39,009  offset window -14 to 0 ps; OPEN on tool rows
====  ==========================  =========  =======  =======  ========  =====  ======  ==================================================

The release runs, each one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout, rebuilt P4 and R27 bit for bit at commit ba1fb98 (release
1.0), P4 and R31 at commit da9f613 (release 1.1), and P5, P5e and R32 at
commit ff5d986 (release 1.2, which signs off P5e and R32 on P5e's views),
and P5, P5e and R33 at commit 036c264 (release 1.3); their verdicts are in
the release record (Releases, sections 1 to 4).

The release runs are listed in the following table, with the partition's
and the top's verdicts under the release bars.

=====  ========  ==========  ===========================  ==========================================================
Run    Commit    Layouts     Verdicts                     Result
=====  ========  ==========  ===========================  ==========================================================
V10    ba1fb98   P4, R27     PASS 27; FAIL 28 passed      release 1.0; the top fails only its two tool rows
V11    da9f613   P4, R31     PASS 27; FAIL 28 passed      release 1.1; the top fails only its two tool rows
V12a   98f0cb3   P5e, R32    PASS 29; FAIL 27 passed      stopped at the hand-off's date check (GDS held to the
                                                          database); not a release
V12    ff5d986   P5e, R32    PASS 29; FAIL 27 passed      release 1.2; the top fails only its tool rows; checks
                                                          pass but the view comparison; hand-off reads back
V13    036c264   P5e, R33    PASS 29; FAIL 28 passed      release 1.3; the top fails only its two tool rows;
                                                          checks pass but the view comparison; hand-off reads
                                                          back with partition pins timed in both modes
=====  ========  ==========  ===========================  ==========================================================

The records of the runs that decided something are in this folder, and the
pictures of the final layouts are tdec_port.png and tdec_top.png.
