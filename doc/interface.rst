.. ============================================================================
.. interface.rst : ports, registers and behaviour of Chixoy-TDEC
.. ============================================================================

=====================
Chixoy-TDEC interface
=====================

1 Design
========

Chixoy-TDEC decodes the 256b/257b transcoded streams of eight Reed-Solomon
decoders back into 66b blocks and hands them to an ODUflex mapper. Each of the
eight ports takes two lanes of 257b blocks, one block per lane per cycle, and
delivers up to eight 66b blocks per core cycle on a 528-bit valid/ready output
with a channel tag. A port carries up to 16 channels, and its two lanes carry
the same channel in every cycle. The top holds the context and counter SRAMs,
the channel map, the global settings and a decoder for configuration packets
on a 32-bit stream.

The top is ``tdec_top``. It contains eight copies of the port partition
``tdec_port`` (``u_port0`` to ``u_port7``), all identical. Port ``p`` owns lanes
``2p`` (lane A) and ``2p+1`` (lane B). Lane A carries the earlier block in
stream order.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed in the following table.

=================  ==========  =====  ==================================================
Clock              Period      Mode   Relation
=================  ==========  =====  ==================================================
core_clk           0.941 ns    func   every port pipeline and the top
lane_fclk[15:0]    0.941 ns    func   forwarded by the decoders, each asynchronous to
                                      core_clk and to every other lane clock
scan_clk           10 ns       shift  reaches every register through a mux at the root
                                      of each clock tree
=================  ==========  =====  ==================================================

The period of 0.941 ns covers 1.0625 GHz with the lane clocks at +100 ppm.
In func mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are 1,
every register is clocked by ``scan_clk``, and the 16 scan chains run from
``scan_in[15:0]`` to ``scan_out[15:0]``. Capture uses the functional clocks.

2.2 Resets
----------

``rst_n`` resets the core domain (the top and the core side of every port).
``lane_rst_n[k]`` resets the lane side of lane ``k``. Both are asynchronous and
active low. A reset takes effect as soon as its pin falls, and it ends at the
second rising edge of the domain's clock that samples the pin high, because it
is released through a two-flop synchronizer in that domain. In shift mode every
domain reset follows its pin directly, so shifting never resets a register.

The write pointer of a lane FIFO is reset on the lane's own clock. Each
``lane_fclk[k]`` must therefore run from the assertion to the release of every
reset of lane ``k`` or of the core, unless ``lane_rst_n[k]`` is held low until
the clock runs again. A lane clock that starts only after the core side has
left reset moves the write pointer under a running reader, and the FIFO then
shows its old words as new blocks.

No port accepts a transfer while the logic behind it is in reset. The rules
are listed in the following table.

=========================  ==========================================================
Port                       Behaviour while the logic behind it is in reset
=========================  ==========================================================
lane{k}_* inputs           ignored while lane k or the core is in reset, and such a
                           block is not counted as a drop
map{p}_valid               low from the first core_clk edge after rst_n falls. A beat
                           that is valid with ready high at that edge transfers.
cfg_in_ready               low from the moment rst_n falls and until the
                           initialization sweep ends
cfg_out_valid              low from the moment rst_n falls
=========================  ==========================================================

After the core reset ends, the top runs the initialization sweep. It writes the
initial context (section 6.1) to every context row and zero to every counter
row, which takes 128 core cycles. Until it ends, ``cfg_in_ready`` is low and
every block that reaches the head of a lane FIFO is dropped and counted. The
SRAM contents are not reset, and nothing reads them before the sweep has
written them.

2.3 Reset of the core domain alone
----------------------------------

A reset of the core domain alone, with the lanes running, has these effects:

* Every port pipeline, skid buffer, holding register and delta register is
  cleared. A beat held for the mapper is lost unless it transfers at the first
  edge, and ``map{p}_valid`` goes low.
* Every lane FIFO is held empty, so blocks that arrive during the reset are
  lost without being counted.
* The channel map, the global settings, the drop, resync and status registers
  and the counter capture register return to their reset values (section 9.4).
  Every channel is therefore disabled until it is configured again.
* A configuration packet in progress is abandoned without a reply, and a reply
  in progress is cut off without ``cfg_out_last``. The receiver must discard a
  reply that was cut off.
* After the release, the initialization sweep zeroes every counter and sets
  every context to the initial context. Each port then resynchronizes its lanes
  (section 7.2). This resync is not counted.

The first accesses after the release are listed in the following table, with
``R`` the core_clk edge at which the reset ends.

========================  ==========================================================
Access                    First possible
========================  ==========================================================
configuration word        ``cfg_in_ready`` rises after edge R + 128, so the first
                          word transfers at edge R + 129
lane block                the FIFOs are read again after edge R + 8, and blocks that
                          reach a head before the sweep ends are dropped and counted
pair                      the first pair after the sweep whose two blocks both carry
                          ``cws``. It is flagged and relocks every channel of the
                          port (section 7.3).
counter READ              returns 0
channel map, settings     read back their reset values until written
========================  ==========================================================

2.4 Reset of one lane domain alone
----------------------------------

A reset of lane ``k`` alone affects only the port that owns it:

* The lane's FIFO is emptied, its ``valid`` is ignored, and bit ``k mod 2`` of
  that port's ``pstat_lane_up`` is low.
* The port's core side sees the reset through a synchronizer and starts a
  resync. It is counted once when the port was in step, and not at all when
  the port was already resynchronizing. While either lane is in reset, as seen
  in the core domain, the port stays in resync and every block of the other
  lane is discarded and counted as a drop of that lane.
* Counters, the channel map and the other ports are not affected.

After the release, the lane side writes its FIFO again from the block that it
captures at the tenth rising edge of ``lane_fclk[k]`` that samples
``lane_rst_n[k]`` high. The core side reads the FIFO again after the tenth
core_clk edge that samples it high. Blocks before these points are ignored and
not counted. Pairing resumes at the first or the second codeword that starts at
or after that tenth edge (section 7.2), and every channel of the port relocks
(section 7.3).

3 Top ports
===========

Every input is driven by a BUFx4_ASAP7_75t_R at the block pin and every
output drives 4 fF. The port timing budgets are given in the specification.

The west-edge ports, in lane order from south to north, are listed in the
following table.

=====================  =====  ===  ==============  ==============================================
Port                   Width  Dir  Clock           Meaning
=====================  =====  ===  ==============  ==============================================
lane_fclk[15:0]        16     in                   forwarded lane clocks
lane_rst_n[15:0]       16     in   async           lane resets, active low
lane{k}_data[256:0]    257    in   lane_fclk[k]    257b block, bit 0 is the header bit
lane{k}_valid          1      in   lane_fclk[k]    a block is present in this lane cycle
lane{k}_cws            1      in   lane_fclk[k]    the block starts a codeword
lane{k}_uncorr         1      in   lane_fclk[k]    the block's codeword is uncorrectable
lane{k}_chan[3:0]      4      in   lane_fclk[k]    channel of the block
=====================  =====  ===  ==============  ==============================================

The east-edge ports, in port order from south to north, are listed in the
following table. ``core_clk`` enters at mid-height, between ports 3 and 4.

=====================  =====  ===  ========  ===================================================
Port                   Width  Dir  Clock     Meaning
=====================  =====  ===  ========  ===================================================
core_clk               1      in             core clock
map{p}_data[527:0]     528    out  core_clk  eight 66b blocks (section 5)
map{p}_keep[1:0]       2      out  core_clk  bit 0: blocks 0 to 3 present, bit 1: blocks 4 to 7
map{p}_tag[6:0]        7      out  core_clk  channel tag from the channel map
map{p}_valid           1      out  core_clk  beat present
map{p}_ready           1      in   core_clk  mapper takes the beat
=====================  =====  ===  ========  ===================================================

The south-edge ports are listed in the following table.

=====================  =====  ===  ========  ===================================================
Port                   Width  Dir  Clock     Meaning
=====================  =====  ===  ========  ===================================================
rst_n                  1      in   async     core reset, active low
cfg_in_data[31:0]      32     in   core_clk  configuration request word
cfg_in_valid           1      in   core_clk  request word present
cfg_in_last            1      in   core_clk  last word of a request packet
cfg_in_ready           1      out  core_clk  decoder takes the word
cfg_out_data[31:0]     32     out  core_clk  reply word
cfg_out_valid          1      out  core_clk  reply word present
cfg_out_last           1      out  core_clk  last word of a reply packet
cfg_out_ready          1      in   core_clk  receiver takes the word
scan_clk               1      in             scan shift clock
scan_mode              1      in   static    1 in shift mode
scan_en                1      in   scan_clk  1 while shifting
scan_in[15:0]          16     in   scan_clk  chain inputs
scan_out[15:0]         16     out  scan_clk  chain outputs
=====================  =====  ===  ========  ===================================================

On every valid/ready interface a word or beat transfers at a clock edge where
valid and ready are both high. Once valid is asserted, it stays high and the
data stays unchanged until the transfer.

4 Lane input
============

Each lane delivers at most one 257b block per lane clock cycle. A block whose
``valid`` is low carries nothing. Bit 0 of ``lane{k}_data`` is the header bit
of the 257b block and bits 256 to 1 follow in transmission order, as in the
transcoding of IEEE 802.3, Clause 91.5.2.5. A Reed-Solomon codeword holds 20
blocks, so it starts on lane A. The decoder asserts ``cws`` on both blocks of
the pair that starts a codeword and gives both lanes the same ``chan`` in each
cycle. ``uncorr`` is set on every block of an uncorrectable codeword.

The channel of a block selects its channel map entry (section 9.4), which gives
its framing, marker profile, enable and output tag. Two framings are supported:

* Clause 119 framing, as used by 200GBASE-R and 400GBASE-R clients (IEEE
  802.3, Clause 119). The whole 257b block is scrambled.
* Clause 91 framing, as used by 25GBASE-R to 100GBASE-R breakout clients. The
  64-bit payloads of the 66b blocks were scrambled before transcoding (IEEE
  802.3, Clause 91.5.2.5), and the header bit and the four flags are not
  scrambled.

5 Output
========

A port emits at most one beat per core cycle for each pair of blocks it takes
from its lanes. Block ``j`` (0 to 7) of ``map{p}_data`` occupies bits
``66j+65`` to ``66j``. Blocks 0 to 3 come from the lane A block of the pair and
blocks 4 to 7 from the lane B block. The 66b block format is given in the
following table.

============  ==========================================================
Bits          Content
============  ==========================================================
[1:0]         sync header, 2'b10 for a data block, 2'b01 for a control
              block
[65:2]        descrambled 64-bit payload, bit 2 first. The block type
              byte of a control block is in bits [9:2]
============  ==========================================================

An error block is ``{8{7'h1E}, 8'h1E, 2'b01}``, a control block of type 0x1E
whose eight characters are all /E/. A 257b block that fails any check of
section 6 leaves as four error blocks.

A half of the beat is present unless its block was removed as a marker or its
channel is disabled. ``keep[0]`` is set when the lane A half is present and
``keep[1]`` when the lane B half is present. The data of an absent half is 0. A
pair with neither half present produces no beat. ``map{p}_tag`` is the tag of
the pair's channel. Beats leave in pair order.

6 Block processing
==================

A pair is processed with the context of its channel. The lane A block is
processed first and the lane B block then uses the context as lane A left it.
The result is always the same as processing every pair of the channel one at a
time in order (section 10.3 describes how the port keeps this at full rate).

6.1 Channel context
-------------------

Each channel has a 92-bit context, held in the top. Its fields are listed in
the following table.

========  ===========  ======================================================
Bits      Field        Meaning
========  ===========  ======================================================
[57:0]    desc_state   received bit history, bit i is the received bit i+1
                       positions before the next bit
[75:58]   count        position of the channel's next block in its marker
                       period, 0 is the first block of a marker group
[76]      locked       marker lock
[79:77]   run          markers confirmed in a row in search, and
                       missed in a row in lock
[80]      bad_history  the next non-marker block leaves as error blocks
[91:81]   zero
========  ===========  ======================================================

The initial context is zero except ``bad_history``, which is 1. It is written
by the initialization sweep and by a relock.

6.2 Marker profiles
-------------------

A marker group is ``G`` consecutive 257b blocks of the channel, and a group
starts every ``S`` blocks of the channel. The first block of a group carries
the profile's 32-bit pattern. A block matches the pattern when its bit 0 is 0
and its bits 32 to 1 equal the pattern. The other ``G-1`` blocks of a group
must not match the pattern. Markers are matched on the received (scrambled)
block, in both framings.

Four profiles are held in the global settings (section 9.5), and bits 3:2 of
the channel map entry select one of them. The lock thresholds ``lock_good``
and ``lock_bad`` are shared by every profile.

6.3 Lock and removal
--------------------

Each block of a channel is handled with the channel's ``count``, ``locked`` and
``run`` as follows. The outcome for a channel in search is listed in the
following table.

================================  ==================================================
Case in search                    Outcome
================================  ==================================================
pattern, and run = 0 or           run = 1, count restarts so that this block is
count not 0                       position 0
pattern, run > 0 and count = 0    run = run + 1
not a pattern, count = 0 and      run = 0, the candidate is dropped
run > 0
not a pattern, otherwise          no change
================================  ==================================================

In search, a pattern block is always removed and every other block leaves as
error blocks. After a pattern block has updated ``run``, the channel locks when
``run >= lock_good`` (so ``lock_good`` = 1 locks on the first pattern). On
lock, ``locked`` = 1, ``run`` = 0 and ``bad_history`` = 1, because the
descrambler was fed with the blocks of the marker groups seen during the
search.

The outcome for a locked channel is listed in the following table.

=========================  ======================================================
Case in lock               Outcome
=========================  ======================================================
count = 0, pattern         run = 0, block removed
count = 0, no pattern      run = run + 1, block removed. If the new run is at
                           least lock_bad, locked = 0, run = 0 and one lock loss
                           is counted
count = 1 to G-1           block removed
count >= G                 block processed as data
=========================  ======================================================

After every block, removed or not, ``count`` advances to ``count + 1``, or to 0
when ``count + 1`` equals ``S`` in 18 bits. A spacing of 0 is therefore a period
of 2\ :sup:`18` blocks, and a group length ``G >= S`` makes every position a
marker position. The restart rule above takes precedence. A removed block never
enters the descrambler and never advances its state.

6.4 Descrambler
---------------

The descrambler is the self-synchronous x\ :sup:`58` + x\ :sup:`39` + 1. With
``r`` the received scrambled bits of a channel in order, the descrambled bit is
``d[n] = r[n] ^ r[n-39] ^ r[n-58]``, where bits before the current block come
from ``desc_state`` (``r[n-1-i]`` = ``desc_state[i]`` at the first bit of the
block). After a block, ``desc_state`` holds its last 58 received bits. The state
always comes from the received bits, so an error block never disturbs the
blocks after it.

In Clause 119 framing, the stream is the 257 bits of each non-marker block,
bit 0 first. The whole block is descrambled, and the header check and the
expansion then work on the descrambled block ``x``.

In Clause 91 framing, the stream is the 256 payload bits of the four 66b blocks
in order, payload bit 0 first. The port rebuilds the scrambled payload stream
``P[255:0]`` from the received block with the layout of section 6.6, and then
descrambles ``P``. The low nibble of the first control block's type byte is
descrambled first, its full type is looked up, and the high nibble is
scrambled again with the bits of ``P`` before it, as in IEEE 802.3, Clause
91.5.3.5. When the descrambled nibble is 0, the looked-up high nibble is 0, and
it is scrambled again like any other. When
all four flags are 1, the layout for ``k`` = 3 is used. The state update is the
last 58 bits of ``P``.

6.5 Header check and error blocks
---------------------------------

The header check works on the descrambled block ``x``. When ``x[0]`` = 1 the
block holds four data blocks. When ``x[0]`` = 0, ``f[j] = x[j+1]`` is the flag
of block ``j`` (1 data, 0 control), and the check fails if ``f`` = 4'b1111 or
the kept type nibble ``x[8:5]`` is 0. No 66b block type has a low nibble of 0.

A non-marker block leaves as four error blocks when any of the following holds:

* the channel is not locked,
* ``uncorr`` = 1,
* ``bad_history`` = 1 when the block arrives,
* the header check fails.

An invalid header is counted only for a locked non-marker block with
``uncorr`` = 0 and ``bad_history`` = 0 whose header check fails.

6.6 Expansion
-------------

When ``x[0]`` = 1, payload ``j`` is ``x[64j+64:64j+1]`` and every block is a
data block. When ``x[0]`` = 0, ``k`` is the lowest ``j`` with ``f[j]`` = 0, and
bits ``x[256:9]`` hold, in order, the 64-bit payloads of blocks 0 to ``k-1``,
payload bits [63:8] of block ``k``, and the 64-bit payloads of blocks ``k+1``
to 3. The type byte of block ``k`` is ``{hi, x[8:5]}``, where ``hi`` is looked
up from the low nibble in the following table.

===========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Low nibble   1     2     3     4     5     6     7     8     9     A     B     C     D     E     F
Type         0xE1  0xD2  0x33  0xB4  0x55  0x66  0x87  0x78  0x99  0xAA  0x4B  0xCC  0x2D  0x1E  0xFF
===========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Block ``j`` leaves with sync header 2'b10 when ``f[j]`` = 1 and 2'b01
otherwise.

6.7 Bad history
---------------

``bad_history`` is set by every block with ``uncorr`` = 1, removed or not, by
the initial context and by gaining lock. It is cleared by a non-marker block
with ``uncorr`` = 0, which itself still leaves as error blocks because the bit
was set when it arrived. The first good block after an uncorrectable codeword,
a relock or an initialization therefore only refills the descrambler state.

7 Pair read, resync and drops
=============================

7.1 Pair read
-------------

Each lane crosses into the core domain through its own FIFO of 6 entries and a
holding register of two words. A pair is taken when both holding registers are
full and the pipeline advances. The two blocks of a pair must agree on ``cws``
and ``chan``. They must also reach the block pins within the lane-to-lane skew
that the Chixoy-TDEC integration notes give in section 4.3. A larger skew at
full rate overflows the FIFO of the leading lane, which is a drop (section 7.4).

7.2 Resync
----------

A resync starts on any of these events:

* a drop on either lane (a FIFO overflow),
* a reset of either lane or of the core,
* heads whose ``cws`` or ``chan`` disagree.

A resync flushes both FIFOs and both holding registers on the read side, then
discards blocks on each lane until a block with ``cws`` = 1 is at its head.
Pairing resumes when both heads carry ``cws``, and they must then also agree on
``chan``, or a new resync starts. Every flushed or discarded block counts as a
drop of its lane. A resync that starts while the port is in step pulses
``pstat_resync`` once. A resync that restarts during another, and the one after
a core reset, are not counted. A resync acts on the read side of the FIFOs
only, so pairs already taken leave the pipeline as usual.

7.3 Relock
----------

The first pair after a resync or a core reset is flagged. At that pair the port
marks all 16 of its channels for relock. The first block of each channel from
that pair on, the flagged pair's own included, replaces the stored context with
the initial context, so the channel searches for its markers again and its
first data block leaves as error blocks.

7.4 Drops
---------

A block is dropped, and counted as a drop of its lane, when it overflows the
FIFO, when it is flushed or discarded by a resync, or when it reaches the FIFO
head before the initialization sweep has ended. After an overflow, the lane
side takes its FIFO as full until it sees two entries free, so the blocks that
arrive in between overflow too. A block that arrives while its lane or the
core is in reset is not a drop.

7.5 Mapper pauses
-----------------

The pipeline from the pair read to the two-entry skid buffer advances as one.
It stalls in every cycle that begins with both skid entries full, and every
other core_clk edge is an advance edge. When ``map{p}_ready`` is low, the skid
buffer fills and the pipeline stalls for as many cycles as ``ready`` was low,
while the lanes go on writing into the FIFOs. With both entries full, the beat
on ``map{p}_*`` and the one behind it hold unchanged, ``map{p}_valid`` stays
high, and the port issues no context request, write-back or counter event.
Responses still in flight wait in the port (section 10.2). At the edge at
which ``ready`` is high again, the beat transfers and the second entry moves up,
and the pipeline advances at the edge after. Most of the FIFO depth covers the crossing latency, so while both lanes
deliver a block in every cycle at most one entry is spare, and for some phase
relations of the lane clocks none. A pause of one cycle or more can therefore
drop blocks at full rate. A spare entry is regained only in a lane cycle without
a block.

In 400GBASE-R traffic at 74% load (codewords of 10 lane cycles separated by gaps
of 3 or 4 cycles), a simulation of the lane front end over the positions of the
burst pattern and four phase relations absorbed pauses of up to three cycles at
most positions. A pause near the end of a codeword dropped blocks even at one
cycle for one phase relation, and a pause of six cycles always dropped blocks.
Every drop is counted and starts a resync, so the output stays aligned.

8 Counters
==========

Four 64-bit counters are kept for each of the 128 channels (8 ports by 16
channels). They are listed in the following table.

==========  ===  ===========================================================
Counter     ctr  Counts
==========  ===  ===========================================================
corr        0    codewords delivered without the uncorrectable flag, on the
                 cws pair with ``uncorr`` = 0 on lane A
uncorr      1    codewords on the cws pair with ``uncorr`` = 1 on lane A
hdr         2    invalid headers, one for each failing block (section 6.5)
loss        3    lock losses (locked to search)
==========  ===  ===========================================================

The decoder gives no flag for a corrected codeword, so ``corr`` counts every
codeword delivered without the uncorrectable flag, corrected or clean. Events
are counted for a disabled channel too. A counter does not wrap in practice
and is not saturated.

Each port keeps 10-bit deltas per channel, and a sweep in the top adds them to
the stored counters, one channel per cycle (section 10.4). An event is in the
stored counter at most 512 core cycles after its pair leaves the pipeline,
which a mapper pause can delay without bound. The drop
and resync counters of section 9.4 are 32 bits and saturate at
2\ :sup:`32` - 1.

9 Configuration
===============

9.1 Packets
-----------

Requests arrive on ``cfg_in_*`` and replies leave on ``cfg_out_*`` as packets
of 32-bit words, with ``last`` set on the final word. The request header word
is laid out as in the following table.

=======  =======  ==============================================
Bits     Field    Meaning
=======  =======  ==============================================
[31:28]  opcode   1 WRITE, 2 READ, 3 CLEAR, others malformed
[27:20]  count    number of words N, 1 to 255, 0 is malformed
[19:0]   address  first word address A
=======  =======  ==============================================

The opcodes are listed in the following table.

=======  ======  ===============================  =====================================
Opcode   Name    Request                          Reply
=======  ======  ===============================  =====================================
1        WRITE   header and N data words,         status word
                 written to A to A+N-1
2        READ    header only                      status word, then N data words for
                                                  an OK status
3        CLEAR   header only, clears the          status word
                 counters at A to A+N-1
=======  ======  ===============================  =====================================

Every request gets exactly one reply packet, and replies leave in request
order. ``cfg_out_last`` is set on the final word of the reply. The status word
is ``{opcode[3:0], count[7:0], status[3:0], 16'h0}``, that is the request's
opcode in bits [31:28], its count in bits [27:20], the status in bits [19:16]
and zero below. The status values are listed in the following table.

======  ===========  ==========================================================
Status  Name         Cause
======  ===========  ==========================================================
0       OK
1       malformed    unknown opcode, count 0, a WRITE whose data words do not
                     number N, or a READ or CLEAR with words after the header
2       range        an address of A to A+N-1 out of range, or not writable
                     (WRITE) or not clearable (CLEAR)
======  ===========  ==========================================================

Status 1 is checked before status 2. A malformed packet is consumed up to its
last word and answered with the status word alone.

The decoder serves one packet at a time. It takes the data words of a WRITE one
per cycle as they come, and it takes no word of the next packet until the last
word of the reply has entered the two-word reply buffer. The request side has a
two-word input buffer of its own, and ``cfg_in_ready`` falls when it is full.
Either side may hold its ready low for any time, and no word is lost. The reply
follows the last word of its request, so a sender that waits for a reply before
it ends the request stalls the stream.

9.2 Side effects
----------------

A request whose address range fails has no side effect, whatever status it
answers, and neither has a malformed READ or CLEAR. A WRITE whose last word comes early
or late keeps the words that arrived (the first N at most) and answers status
1, because the decoder writes each word as it arrives.

Each word takes effect on its own, in address order. The edges at which the
last word of a WRITE or CLEAR takes effect are listed in the following table,
with ``Q`` the edge at which the status word enters the reply buffer. ``Q`` is the edge at
which ``cfg_out_valid`` rises with it when the reply buffer is empty, so the
status word transfers at ``Q + 1`` at the earliest.

=====================================  ================================
Target                                 Takes effect at
=====================================  ================================
global setting, the top's copy         Q - 1
channel map entry                      Q
global setting, every port's copy      Q + 1 (section 10.5)
pending clear of a counter             Q - 1
drop or resync counter cleared         Q - 1
=====================================  ================================

Every effect of a WRITE or CLEAR is therefore in place by the edge at which its
status word can first transfer.

9.3 Counter reads and clears
----------------------------

A 64-bit counter is read as two words. A read of word 0 loads both halves into
a capture register and returns the low half. A read of word 1 returns the high
half held in the capture register, which only a word-0 read of any counter
loads (0 after a core reset). A READ of A = 2m with N = 2 is therefore a
consistent 64-bit read.

A CLEAR of either word of a counter clears the whole counter. The clear is held
as a pending bit and applied at the sweep's next visit of that channel, whose
write-back then stores the swept deltas alone. A read between the CLEAR and that
visit returns 0. A CLEAR of a drop or resync counter sets it to the increment of
that same cycle.

9.4 Address map
---------------

Addresses are word addresses. Every address of A to A+N-1 must lie in one of the
regions of the following table, with the access that the opcode needs.

=================  ===============================================  ======  ===========
Address            Content                                          Access  Reset
=================  ===============================================  ======  ===========
0x00000-0x0007F    channel map entry {port[2:0], chan[3:0]}         RW      0
0x00100-0x00108    global setting g (section 9.5)                   RW      see 9.5
0x00200-0x0020F    drop counter of lane k, 32 bits, saturating      RO, CL  0
0x00210-0x00217    resync counter of port p, 32 bits, saturating    RO, CL  0
0x00218-0x0021F    status of port p, {paired, lane_up[1:0]} in      RO      0
                   bits [2:0]
0x01000-0x013FF    counters, 0x1000 + {ctr[1:0], port[2:0],         RO, CL  0
                   chan[3:0], word}, word 0 bits 31:0, word 1
                   bits 63:32
=================  ===============================================  ======  ===========

The channel map entry is laid out as in the following table. Bits 31:11 are not
stored and read 0.

=======  =========  ====================================================
Bits     Field      Meaning
=======  =========  ====================================================
[0]      enable     0: the channel is counted but never emitted
[1]      framing    0 Clause 119, 1 Clause 91
[3:2]    profile    marker profile 0 to 3
[10:4]   tag        output tag, driven on map{p}_tag
=======  =========  ====================================================

9.5 Global settings
-------------------

The global settings are listed in the following table. Bits above the fields
are not stored and read 0. A value of 0 in ``G``, ``lock_good`` or ``lock_bad``
is treated as 1.

=========  ========  =========================================  ==================
Address    Bits      Field                                      Reset
=========  ========  =========================================  ==================
0x100      [17:0]    profile 0 spacing S, blocks of the         16384
                     channel
0x100      [21:18]   profile 0 group length G, 1 to 15          1
0x101      [31:0]    profile 0 pattern                          0x4D5A0000
0x102      [17:0]    profile 1 spacing S                        1024
0x102      [21:18]   profile 1 group length G                   4
0x103      [31:0]    profile 1 pattern                          0x4D5A0001
0x104      [21:0]    profile 2 spacing and group length         1024, 4
0x105      [31:0]    profile 2 pattern                          0x4D5A0002
0x106      [21:0]    profile 3 spacing and group length         1024, 4
0x107      [31:0]    profile 3 pattern                          0x4D5A0003
0x108      [2:0]     lock_good                                  2
0x108      [5:3]     lock_bad                                   3
=========  ========  =========================================  ==================

10 Port partition
=================

10.1 Partition ports
--------------------

The partition ``tdec_port`` has the ports in the following table. Every output
is driven by a register. Every input except ``map_ready``, the clocks, the
resets and the scan pins is registered on arrival, the lane inputs by capture
registers on their lane clock.

======================  =====  ===  ============  ===================================================
Port                    Width  Dir  Clock         Meaning
======================  =====  ===  ============  ===================================================
core_clk                1      in                 core clock
rst_n                   1      in   async         core reset, synchronized inside
lane_fclk[1:0]          2      in                 lane A and lane B clocks
lane_rst_n[1:0]         2      in   async         lane resets, synchronized inside
lane0_data[256:0]       257    in   lane_fclk[0]  lane A block
lane0_valid             1      in   lane_fclk[0]  lane A block present
lane0_cws               1      in   lane_fclk[0]  lane A codeword start
lane0_uncorr            1      in   lane_fclk[0]  lane A uncorrectable
lane0_chan[3:0]         4      in   lane_fclk[0]  lane A channel
lane1_*                        in   lane_fclk[1]  lane B, as lane A
map_data[527:0]         528    out  core_clk      output beat
map_keep[1:0]           2      out  core_clk      halves present
map_tag[6:0]            7      out  core_clk      channel tag
map_valid               1      out  core_clk      beat present
map_ready               1      in   core_clk      drives the skid buffer directly
ctx_rd_valid            1      out  core_clk      context read request
ctx_rd_chan[3:0]        4      out  core_clk      channel to read
ctx_rd_data[91:0]       92     in   core_clk      context of the channel (section 6.1)
ctx_rd_map[10:0]        11     in   core_clk      channel map entry of the channel
ctx_wr_valid            1      out  core_clk      context write-back
ctx_wr_chan[3:0]        4      out  core_clk      channel to write
ctx_wr_data[91:0]       92     out  core_clk      updated context
cnt_sel                 1      in   core_clk      the sweep visits this port
cnt_chan[3:0]           4      in   core_clk      channel visited
cnt_corr[9:0]           10     out  core_clk      corr delta of the visited channel
cnt_uncorr[9:0]         10     out  core_clk      uncorr delta
cnt_hdr[9:0]            10     out  core_clk      hdr delta
cnt_loss[9:0]           10     out  core_clk      loss delta
pcfg_ready              1      in   core_clk      contexts initialized, blocks accepted
pcfg_wr_valid           1      in   core_clk      setting write
pcfg_wr_addr[3:0]       4      in   core_clk      setting g, 0 to 8
pcfg_wr_data[31:0]      32     in   core_clk      stored value of the setting
pstat_drop0[1:0]        2      out  core_clk      lane A blocks dropped, up to 3 per cycle
pstat_drop1[1:0]        2      out  core_clk      lane B blocks dropped, up to 3 per cycle
pstat_resync            1      out  core_clk      one pulse per resync
pstat_lane_up[1:0]      2      out  core_clk      lane reset released, as seen in core_clk
pstat_paired            1      out  core_clk      pairing in step, not resyncing
scan_clk                1      in                 scan shift clock
scan_mode               1      in   static        shift mode
scan_en                 1      in   scan_clk      shift enable
scan_in[1:0]            2      in   scan_clk      chain inputs
scan_out[1:0]           2      out  scan_clk      chain outputs, tied to 0 until
                                                  scan insertion
======================  =====  ===  ============  ===================================================

The ``ctx_*``, ``cnt_*``, ``pcfg_*`` and ``pstat_*`` ports sit on the south
edge of the partition near its east end. ``ctx_rd_map`` is ``{tag[6:0],
profile[1:0], framing, enable}``.

10.2 Context interface
----------------------

Edges are rising edges of ``core_clk``, and edge 0 is the edge at which the
port's request register loads. The read timing is given in the following
table. The top must meet it exactly.

=====  ================================================  ==========
Edge   Register                                          Place
=====  ================================================  ==========
0      port drives ctx_rd_valid = 1 and ctx_rd_chan      port
1      spine request register                            top
2      macro samples the read address                    top
3      spine response register, with the channel map     top
       entry of the channel
4      port samples ctx_rd_data and ctx_rd_map           port
=====  ================================================  ==========

The response carries no valid bit, and the port takes it at edge 4. The
specification allows up to 6 edges, and the testbench asserts exactly 4. A write
issued at edge 0 (``ctx_wr_valid``, ``ctx_wr_chan``, ``ctx_wr_data``) is
registered by the spine at edge 1 and written into the macros at edge 2. A
read whose macro sample falls on the edge at which the same row is written
returns the old data. Port ``p``'s context of channel ``c`` is row ``c`` of
macro ``2p`` (bits 45:0) and macro ``2p+1`` (bits 91:46). Rows 16 to 31 are
not used.

The port issues no request before ``pcfg_ready`` is high, and issues requests
and write-backs only at advance edges (section 7.5). The responses of up to four
requests can arrive during a stall, and the port holds them.

For a read request registered at edge 0, the top must return the data of every
write-back registered at an edge before edge 0. For a write-back registered at
edge 0 or later, the data that the top returns is free, because the port
forwards that write-back itself (section 10.3).

10.3 Context forwarding
-----------------------

A port writes back the context of a pair five advance steps after it requested
it. A later pair of the same channel whose macro sample comes at or before the
macro write of that update would read stale data, so the port compares the
channel of every response with the write-backs of the five pairs before it and
uses the newest match. The same channel in every cycle and a new channel in
every cycle both run at full rate.

The channel map entry is not forwarded. Each pair uses the entry that came
with its own response, and section 11.2 gives which pair first sees a new
entry.

10.4 Counter sweep
------------------

The sweep visits the 128 rows ``{port, chan}`` from 0 to 127 in order, one per
cycle. A cycle in which a counter read takes the macro read port carries no
visit, and ``cnt_sel`` is then low at every port. The timing of one visit is
given in the following table.

=====  ===========================================================================
Edge   Event
=====  ===========================================================================
S      top's cnt_sel and cnt_chan register loads the visit
S+1    port registers cnt_sel and cnt_chan
S+2    port's cnt_* output registers load the channel's deltas, and the channel's
       delta registers load only the events of that same cycle
S+3    top samples cnt_*
=====  ===========================================================================

When a port is not selected, its ``cnt_*`` outputs are 0. Events are counted
only in cycles where the pipeline advances. Every event is counted exactly
once, and the top adds every sample it takes. At most one counter read
is taken every two cycles, so a sweep period is at most 256 cycles and a 10-bit
delta never wraps.

10.5 Settings and status
------------------------

A flush can drop more blocks in one cycle than ``pstat_drop0`` and
``pstat_drop1`` can show, so the excess is reported in the following cycles and
the sum is exact. The top forwards every committed write of a global setting
``g`` on ``pcfg_wr_*`` in the cycle after it commits, with the stored value
(unused bits 0). Each port keeps its own copy, with the reset values of section
9.5. A write that the top presents on ``pcfg_wr_*`` at edge W is registered by
the port at W + 1, and the port's copy changes at W + 2. The
top samples the ``pstat_*`` outputs every cycle, adds ``pstat_drop0`` and
``pstat_drop1`` to the drop counters of lanes ``2p`` and ``2p+1``, counts
``pstat_resync`` pulses, and shows ``pstat_paired`` and ``pstat_lane_up`` at
the port's status address.

10.6 Lane front end
-------------------

Inside the partition, ``tdec_lane_front`` holds, for both lanes, the capture
registers, the crossing FIFOs, the lane and core reset synchronizers of the
lanes, the holding registers, the pair read and the resync. ``tdec_port``
synchronizes the core reset once and passes it to the front end and the
pipeline. The front end's ports are listed in the following table.

======================  =====  ===  ============  ===================================================
Port                    Width  Dir  Clock         Meaning
======================  =====  ===  ============  ===================================================
core_clk                1      in                 ungated core clock
core_rst_n              1      in   core_clk      synchronized core reset, used synchronously
scan_mode               1      in   static        reset bypass
lane_fclk[1:0]          2      in                 lane clocks
lane_rst_n[1:0]         2      in   async         raw lane resets
lane0_*, lane1_*               in   lane_fclk     raw lane pins
accept                  1      in   core_clk      registered pcfg_ready, blocks reaching the head
                                                  while it is 0 are dropped
pair_pop                1      in   core_clk      the pipeline takes the pair, only with pair_valid
pair_valid              1      out  core_clk      both holding registers full
pair_a[263:0]           264    out  core_clk      lane A holding register
pair_b[263:0]           264    out  core_clk      lane B holding register
pair_first              1      out  core_clk      first pair after a resync or a reset
pstat_*                        out  core_clk      as the partition's pstat_* outputs, registered
======================  =====  ===  ============  ===================================================

The 264-bit lane word is laid out as in the following table.

=========  ===========================
Bits       Field
=========  ===========================
[256:0]    data
[257]      cws
[258]      uncorr
[262:259]  chan
[263]      valid
=========  ===========================

11 Settings in traffic
======================

11.1 Pair timeline
------------------

The channel map entry and the global settings may be written at any time,
also while the channels that use them carry traffic. Each pair picks up every
setting at one point of its way through the port and keeps what it picked up
there. The points are listed in the following table, with R the advance edge at
which the port registers the pair's context request (edge 0 of section 10.2).

=============================  ============================  ==========================
Point                          Edge                          Settings picked up
=============================  ============================  ==========================
context request                R                             none
marker match                   first advance edge after R    pattern of every profile
spine response register        R + 3, stall or not           channel map entry
update, ``ctx_wr_valid``       fifth advance edge after R    spacing, group length,
registered                                                   lock_good, lock_bad
beat into the skid buffer      sixth advance edge after R    none
=============================  ============================  ==========================

A pair takes the value held in the cycle before the edge named. Both blocks of
a pair take the same values, and a pair with no beat takes them as well.

11.2 Channel map entry
----------------------

A WRITE of the entry of port ``p``, channel ``c`` changes the entry at edge C
(section 9.2, C = Q for the last word of the WRITE). A pair of that channel
takes the new entry when its request is registered at edge C - 2 or later, and
every earlier pair takes the old one. The point does not move with a stall,
because the entry is sampled three edges after the request. The four fields
(enable, framing, profile and tag) change together.

Every block that is in a lane FIFO or a holding register just before edge
C - 2, or arrives later, therefore uses the new entry. Every block in the
pipeline or the skid buffer at that time leaves with the old one.

11.3 Global settings
--------------------

A write of a global setting changes every port's copy at edge P (section 10.5,
P = Q + 1 for the last word of the WRITE). A pair takes a new pattern when its
marker match comes after edge P, and a new spacing, group length, lock_good or
lock_bad when its update comes after edge P. Without a stall, the first pair to
take a new pattern is the one requested at edge P, and the first pair to take a
new spacing, group length or threshold is the one requested at edge P - 4. A
stall between the request and the point moves the change to an earlier pair.

A block that is still ahead of the setting's point just after edge P therefore
uses the new value, whether it is in the pipeline, a holding register or a lane
FIFO. A block past the point, and every beat in the skid buffer, leaves with
the old value. A profile's spacing and pattern are separate words, so a change of
both takes effect at two different points of the stream, and the pairs between
them use one new value with the other old one. Such a pair can miss a marker or
take a data block for one, which the channel's lock then handles as in section
6.3.

11.4 Seen from the block pins
-----------------------------

Requests and updates are partition signals. Seen from the block pins alone,
the point lies within the bounds listed in the following table. A beat is
counted from the edge at which ``map{p}_*`` first presents it, and a block from
the rising edge of its lane clock at the block pin that captures it, compared
with the core_clk edge at the block pin.

=============================  ========================  =========================
Setting                        Old for every beat        New for every block
                               presented at or before    captured after
=============================  ========================  =========================
channel map entry              edge C + 3                edge C - 2
pattern                        edge P + 5                edge P
spacing, group length,         edge P + 1                edge P
thresholds
=============================  ========================  =========================

11.5 Context across a change
----------------------------

Settings are not part of a channel's context, and no write of the channel map
or of a profile reinitializes it. A channel whose framing or profile changes
keeps its lock, run, count and descrambler state. The first non-marker block
under a new framing is descrambled with the last 58 bits of the other
framing's stream, so its first 58 descrambled bits can be wrong without error
blocks. Under a new pattern, a locked channel goes on checking for markers at
its old positions and removes the blocks at those positions until
``lock_bad`` markers in a row are missed, and that lock loss is counted.
Under a new spacing the channel keeps its block count and wraps it at the
new spacing. Where the count already stands at or beyond the last position of a
shorter new spacing (count at or above the new spacing minus one), the block
at that count is handled at its own count, and the count after it is 0: the
channel's next block is position 0 and is checked for a marker. A locked channel therefore reaches its
next marker check within its next pair of blocks, and passes markers as data
for at most the new spacing times ``lock_bad`` blocks before it finds its
markers or loses lock. A searching channel wraps its count the same way.
Releases 1.0 and 1.1 let such a count run on to 2^18 before the next marker
check, and release 1.2 makes this change as an ECO of the partition.

To start a channel cleanly under a new framing or profile, write its entry and
then start a resync of its port, for example with a pulse on one of the port's
lane resets. A resync relocks all 16 channels of the port (section 7.3). A
change of ``enable`` or ``tag`` alone needs no resync.

12 Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed in
the following table.

=========================================  ===========================================================
Case                                       Outcome
=========================================  ===========================================================
two configuration requests                 The decoder serves one packet and one target access at a
                                           time (section 9.1), so they never meet.
READ of several words                      Each word is read after the one before it has entered the
                                           reply buffer, so the words are not read at one edge. Only
                                           the two words of one counter form one value (section 9.3).
READ after a WRITE or CLEAR of the same    The READ returns the new value (section 9.2).
address
READ of a global setting                   The top's copy is returned. It changes two edges before
                                           the ports' copies.
WRITE to a counter, drop, resync or        Status 2 and no effect.
status address
lane FIFO full                             The block is dropped and counted, and a resync starts
                                           (section 7.2).
heads that disagree on cws or chan         A resync starts.
a reset in traffic                         Sections 2.3 and 2.4.
``map{p}_ready`` low with both skid        The beats wait unchanged (section 7.5). At full rate the
entries full                               lanes overflow, and every drop is counted.
core reset with a beat on ``map{p}_*``     The beat transfers if ``ready`` is high at the first edge
                                           of the reset, and is lost otherwise.
channel map write against a context        Section 11.2.
lookup of the same channel
settings write against pairs in flight     Section 11.3.
context read of a channel whose earlier    The newest update is used (section 10.3), as if pairs were
updates are still in flight                processed one at a time.
macro read and write of one row at the     The read returns the old data, and the port's forwarding
same edge                                  hides it.
initialization sweep against the ports     No port requests a context before ``pcfg_ready`` rises,
                                           and its first macro read comes after the last sweep write.
counter read against the sweep             The read takes the macro read port, and the visit waits
                                           one cycle. Reads are taken at most every second cycle, so a
                                           sweep period stays within 256 cycles.
counter read against a write-back in       The read returns the updated value.
flight to the same row
CLEAR against the visit of its row         The pending bit is set at edge Q - 1 (section 9.2), and
                                           only a visit whose add step comes after that edge clears
                                           it. That visit writes its deltas alone, so a write-back
                                           already in flight never undoes the clear.
CLEAR against a read of the same counter   A read after the CLEAR returns 0 until that visit, and
                                           then the deltas swept since.
two CLEARs of one counter before its       One clear.
visit
CLEAR in traffic                           The stored value and the events that visits had already
                                           taken from the port are discarded. Events still in the
                                           port's deltas are kept, and they can be up to one sweep
                                           period (256 cycles) older than the CLEAR. Every event that
                                           a port counts after the status word is presented is kept.
counter event against the visit of its     The event is kept for the next visit (section 10.4).
channel in the same cycle
word 1 read without a word-0 read          The high half captured by the last word-0 read of any
                                           counter is returned, 0 after a core reset.
CLEAR of a drop or resync counter against  The counter holds that cycle's increment.
an increment in the same cycle
CLEAR of a drop counter in traffic         Drops reach the counter three cycles after the port shows
                                           them, and the excess of a flush over the cycles after, so
                                           drops from just before the CLEAR can be counted after it.
saturated drop or resync counter           The counter stays at 2\ :sup:`32` - 1 until a CLEAR.
status read                                Shows ``lane_up`` and ``paired`` as the port showed them
                                           about three cycles earlier.
core reset during the initialization       The sweep restarts after the release.
sweep
=========================================  ===========================================================

Exact counter values are seen once traffic has stopped for 512 cycles.
