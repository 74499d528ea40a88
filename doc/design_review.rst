.. ============================================================================
.. design_review.rst : review findings, fixes and their tests
.. ============================================================================

=========================
Chixoy-TDEC design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. Findings DR-1 to DR-17 come from that
review. Cases R2-1 to R2-5 came up in later work that changed the
architecture, and were reviewed in the same way. Cases R3-1 to R3-7 came up
in the closure work, from simulations of the frozen RTL against the interface
document, from the surviving mutants and from flat timing. Cases R4-1 to
R4-3 came up in release 1.2's comparison of the partition's views with flat
timing. Findings R5-1 to R5-8 come from the review of the scan_clk
distribution and of shift timing across the levels (specification, sections
2, 9.3 and 11), by a reviewer who had no part in that plan and worked from
the requirements and the changed sections alone. Case R6-1 came up after
release 1.3, from a check of the crossing codes in the lane front end bench. Testbench runs are named as the testbench names them, and flow
checks by their script.

The findings are listed in the following table.

======  ==============================================  ========  ==============================================  ==========================
ID      Failing case                                    Severity  Fix, or reason for none                         Covered by
======  ==============================================  ========  ==============================================  ==========================
DR-1    At 4 FIFO entries a slot is reused only about   serious   Depth 6 and a holding buffer of two words per   workload, burst74,
        5 lane cycles after its write, so 16 lanes at             lane, so a lane pops as soon as its head is     lane bench
        full rate gave 12.8 blocks per cycle. Depth 6             visible and never waits for its partner. The
        still lost blocks when a synchronizer resolved            reuse time is 5 cycles, 6 with a late
        late while a lane waited for its partner.                 resolution (specification, section 12).
DR-2    One drop on lane A pairs A(n+1) with B(n)       serious   Resync on a drop, a reset or heads that         resync, resets
        for good. A 400GE port carries one channel,               disagree on cws or chan. Both FIFOs are
        so the channel check never fires.                         flushed and pairing restarts at a cws on both
                                                                  lanes. Drops and resyncs are counted.
DR-3    Clause 119 scrambles after transcoding, so the  serious   Marker lock and removal on the raw stream       markers, workload
        header check saw scrambled nibbles, and                   first. A framing bit per channel selects
        markers reached the header check before lock.             descrambling of the 257b block (Clause 119)
                                                                  or of the payload stream (Clause 91).
DR-4    A stall froze the port side of the context and  serious   Interface, delta and hold buffer registers on   mapper_pause, counters
        sweep interfaces. A 3-cycle pause returned                the ungated clock, every request, write-back
        extra copies of a context, and a visit during             and event qualified by the advance enable,
        a stall added a delta twice.                              and a five-entry response hold buffer.
DR-5    With map_ready registered, a one-cycle low      serious   map_ready drives a two-entry skid buffer        mapper_pause, sign-off
        ready loses one beat and repeats the next.                directly, and its registered almost-full        timing at SS and FF
                                                                  state is the stall. The output entry loads
                                                                  through eight clock gates, so the pin drives
                                                                  one OR gate instead of 537 flop enables.
DR-6    Shifting a 0 through a reset synchronizer       serious   In scan_mode every domain reset is the raw      scan shift simulation
        resets its domain, and a 1 in the stall flop              pin, and scan_en drives every clock gate's
        closes the stage clocks.                                  test enable.
DR-7    The column used 392 of 396 um, leaving 4 um     serious   Outline derived from the partition area,        floorplan check
        for 128x64 macros 8.36 um by 33.6 um.                     channel, spine and strip. The macros were to
                                                                  be turned east-west, but turned they leave
                                                                  their M4 pins off the tracks, so they stand
                                                                  upright in one row of a 38.8 um strip.
DR-8    core_clk from a south pin needs about 390 um    serious   Pin at mid-height on the east edge, trunk both  flat timing
        of trunk to port 7, so insertion reached 480              ways on M7 between the reserved stripes,
        to 690 ps against 595 ps, and branches drifted            branches balanced with wire.
        up to 72 ps apart at FF.
DR-9    The lane hold floor was taken at SS. At FF      minor     Window given at both corners, about 230 ps to   per-lane report
        the tree shrinks while delay cells speed up               620 ps in SS terms.
        about twice, so a path padded to 190 ps
        failed FF hold by 17 ps.
DR-10   Deltas were said to hold four sweep periods,    minor     At most one counter read every two cycles, so   counters
        1,024 events, and counter reads could delay               a period is at most 256 cycles and 512
        the sweep without bound. A clear could race a             events. Clears applied by the sweep through a
        write-back of its row.                                    pending bit.
DR-11   The partition's east edge was given about 770   minor     Context, sweep, settings and status pins moved  floorplan check
        pins, where the count is about 830, above the             off the east edge (see R2-5). Partition height
        765 of every second M4 and M6 track.                      in whole rows.
DR-12   The free share of M7 ranged from 32.3% to       minor     Stripes counted from the west edge, share       floorplan check
        33.9% with the stripe start.                              measured at the final width.
DR-13   The spine could take the two spare cycles of    serious   Read latency 4 edges and write latency 2 edges  channel_pattern
        the round trip. One extra write stage reads               fixed in the port before hardening, and the
        stale context for the second A of                         spine meets them exactly. Every run asserts
        A, B, C, D, E, F, A.                                      the read latency.
DR-14   Error blocks were substituted before the        serious   Descrambler state from the received bits, and   errors
        descrambler, so an invalid header on lane A               error blocks substituted after descrambling.
        left lane B's good block with 58 wrong bits,
        unflagged.
DR-15   One global marker spacing cannot serve a 400GE  serious   Four marker profiles in the global settings,    markers
        port and a breakout port at once.                         selected per channel by the channel map.
DR-16   A counter read of a row with its write-back in  minor     The write-back is forwarded to the read.        counters
        flight read the old value.
DR-17   "Corrected" counted clean codewords too,        minor     The counter is defined as codewords delivered   counters
        because the decoder gives no corrected flag.              without the uncorrectable flag, corrected or
                                                                  clean.
R2-1    After a resync a channel kept its lock and      serious   A resync marks all 16 channels of the port for  resync, resets
        count, but the discarded blocks had moved its             relock, and each channel's next block restarts
        marker positions. It removed data as markers              from the initial context and searches again.
        until lock_bad misses in a row.
R2-2    After an uncorrectable codeword, a resync gap   serious   A bad_history bit per channel, set by an        errors, resync
        or gaining lock, the descrambler state holds              uncorrectable block, a relock, initialization
        wrong or missing bits, so the first 58 bits of            and gaining lock. The next non-marker block
        the next good block leave wrong, unflagged.               refills the state and leaves as error blocks.
R2-3    In Clause 91 framing the transcoder dropped     serious   The kept nibble is descrambled with the state,  workload, errors
        the high nibble of the scrambled type byte.               the full type is looked up, and the high
        Rebuilding it unscrambled put 4 wrong bits                nibble is scrambled again with the earlier
        into the stream, which the self-synchronous               bits of the stream (IEEE 802.3, Clause
        descrambler then spread to the next 58 bits.              91.5.3.5).
R2-4    Aligning the top's registers with the           serious   The top's registers are aligned with the        flat timing
        partition pins puts them about 250 ps ahead               registers inside the partitions, with a skew
        of the partitions' registers, which takes that            budget of 100 ps at SS and 70 ps at FF.
        much from every port-to-spine path and far
        exceeds 100 ps of skew.
R2-5    With the context pins on the north edge, port   serious   The pins sit on the south edge within 40 um of  floorplan check
        7's face the outline with no channel, and the             the spine. Port 0 faces the south strip and
        partition is hardened once, so no copy can                ports 1 to 7 face the channels.
        differ.
R3-1    A lane clock stopped while rst_n pulses leaves  serious   None in the frozen RTL. The interface requires  none (forbidden input)
        the FIFO's write pointer unreset, so the port             every lane clock to run from the assertion to
        re-emits six pairs that it had already                    the release of each reset (interface, section
        delivered, out of order and with no drop                  2.2), and the integration notes repeat it.
        counted.
R3-2    A settings write in traffic met pairs in        minor     The interface states the edge at which each     settings_change
        flight with no stated rule, so no outcome                 field takes effect for a pair (section 11).
        could be checked.
R3-3    A framing or profile change keeps the           minor     None in the frozen RTL. The interface asks for  none
        channel's lock and descrambler state, so the              a resync of the port after such a change
        first 58 bits under the new framing can be                (section 11.5).
        wrong with no error block.
R3-4    A shorter marker spacing written to a locked    minor     Fixed in release 1.2: a count at or beyond the  marker_spacing, sign-off
        channel whose count already exceeds it lets               last position is followed by position 0, so     of both levels
        the count run to 2^18, passing markers as data            the next block is checked (interface, section
        until then.                                               11.5). A patch of the frozen RTL, made in
                                                                  metal alone on the marker lock's spare cells
                                                                  in 1.2 and 1.3, and synthesized with the
                                                                  partition since P6 (release 1.4).
R3-5    The partition's views carried no OCV, and the   serious   Views written with the partition's OCV, and     flat timing
        top padded hold at map_ready to 15 ps, so flat            hold into the partitions repaired only to 7 ps
        timing failed setup by 33.7 ps where each                 at the top.
        level passed alone.
R3-6    Each lane FIFO spread 90 um east of its         minor     The FIFO storage and its read multiplexers      per-lane report, floorplan
        capture column, so the lane trees reached 190             stand in a fence behind the capture column.     check
        ps, the hold padding took 184 um2, and the
        partition missed 54%.
R3-7    Three mutants survive: a status clear compare   minor     Each needs an input that the interface forbids  mutants
        for lane 13 that only index 29 reaches, a                 or that no port can produce. The decoder
        lock-loss delta bit that needs 256 losses                 strobes status clears only for 0x200 to 0x217,
        between sweep visits, and one extra Gray drop             a port counts at most one loss a cycle and
        step on lane 5 that shows only when a lane                sweep visits come at most 138 cycles apart,
        clock stops through a reset.                              and the drop step needs the stopped clock of
                                                                  R3-1. Listed as survivors.
R4-1    The top read release 1.1's map_ready hold 18    minor     The view is within 0.6 ps of flat timing when   view correlation check
        ps kinder than flat timing. The top's port                both count from the same register. The top's
        budgets count from a top register whose clock             buffer at each map_ready pin stays, and flat
        arrives 19.3 ps after flat timing's reference.            timing gives the figure.
R4-2    The partition's views were timed on the         minor     The views are timed on sign-off's extraction    view correlation check
        router's extraction, and read settings and                of the partition. Lane and pcfg_ready hold
        lane hold up to 34.4 ps kinder than flat                  stay up to 12.4 ps kinder, since a view pin
        timing.                                                   holds its wire as capacitance alone (listed).
R4-3    In shift mode scan_clk reached the partitions   serious   The top builds a scan_clk tree to the           flat timing (shift), view
        122 to 712 ps after the block pin, one after              partition pins and its root mux, balanced on    correlation check
        another, and the top's registers about 825 ps             the registers behind each (specification,
        after it. Flat timing read shift hold at                  section 9.3), and the partition's views carry
        -406.5 ps into the spine, -27.4 ps on the                 the shift arcs. On R33 flat shift timing meets
        scan_out ports against their 0 ns budget and              every end: hold +36.3 ps at SS and +6.1 ps at
        -134.0 ps on the lane reset removal, and no               FF, scan_out +223.2 / +123.3 ps, reset removal
        partition pin was timed in shift at the top.              +121.1 / +22.2 ps.
R5-1    Leaving shift, scan_mode falls while a          serious   No glitch-free stop is added, since the RTL     integration notes, scan
        forwarded lane clock is high, and the AND-OR              stays as released. Specification section 2      enable run
        root mux gives that lane's tree an edge that              names the selects and states the sequence:
        the rest of its chain does not see. No rule               every clock low at the pins while scan_mode
        covered the first capture edge after scan_en              changes, the lane clocks stopped by the chip,
        or scan_mode changes.                                     and the first edge of any clock after the
                                                                  latest arrival of either pin.
R5-2    Only the latest arrival of scan_en and          serious   The scan enable run also gives the earliest     scan enable run
        scan_mode was to be reported. A change soon               arrival at every load and the hold time after
        after the last scan_clk edge can reach an                 the last scan_clk edge, which the integration
        early SE pin before a late register's clock,              notes state.
        which then loads D.
R5-3    The aim of o = 0 to +10 ps at FF, -60 ps at SS  serious   Skew budgets per direction, latches left out,   flat timing (shift)
        and a 100 ps lead did not agree, and at o = 0             a pin spread budget, and the window for o
        ps at FF the SS skew reached 152 ps against a             recomputed from them and from the top's own
        symmetric budget of 150 ps that ignored pin               port ends. The tree's loop aims inside that
        spread and counted latches.                               window.
R5-4    scan_in into the top's first flops was listed   minor     The ends are listed with their measured         flat timing (shift)
        behind a lockup latch, and the top's cfg ports            margins, and the budgets against the mean are
        and reset synchronizer were missing from the              given per level and direction.
        crossing ends.
R5-5    A top lockup latch placed far from its          minor     Each latch stands beside the scan_in pin that   top sign-off (func)
        partition would give the long wire to scan_in             it drives (the stitching stage places it
        only half a cycle in func mode.                           there), now stated in section 9.3.
R5-6    The top's shift SDC counts its port budgets     note      Flat timing reports the difference at SS and    flat timing (shift)
        from the mean of its own registers, which                 FF and judges the ports against the block's
        stands o away from the block's mean.                      mean. The top's own outputs (cfg_out,
                                                                  cfg_in_ready) get a hold budget 35 ps harder
                                                                  in shift, as section 7.1 does for the
                                                                  configuration outputs in func, and the hand-
                                                                  off SDC carries it.
R5-7    The top's register tree scales 1.57 times from  note      Section 9.1 holds for core_clk, whose flat      flat timing (func, shift)
        FF to SS against 1.91 for the partition's                 skew is measured at both corners. The shift
        shift path, unlike section 9.1's claim of                 path differs and section 9.3 balances it for
        tracking.                                                 both corners.
R5-8    The insertion budget was argued on the          note      Section 9.3 argues the budget on that path.     flat timing (shift)
        insertion alone, while the derates act on the
        clock path that the two registers of an end do
        not share.
R6-1    A flush, or the core side out of service, set   serious   The read pointer moves one entry an edge and    lane bench: crossing code
        a lane FIFO's read pointer to the synchronized            drains the flushed entries behind a flush       check, pause, skip and
        write pointer in one step, so its Gray code               pointer; both pointers rest at zero until four  reset sweeps, reset with
        changed in up to four bits at a core edge. A              cycles after the core side's reset; after an    both lanes 100 ppm fast
        lane side sampling it could take a pointer                overflow the lane side waits for two free
        that the core never held, see a full FIFO and             entries (specification, section 12). A patch
        drop a block, a spurious overflow that                    of the frozen RTL, laid out as partition P6
        restarts the resync. Only silicon would show              (release 1.4).
        it.
======  ==============================================  ========  ==============================================  ==========================
