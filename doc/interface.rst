.. ------------------------------------------------------------------------
.. interface.rst    Ports, registers and protocols of Vihuela-DFT
.. ------------------------------------------------------------------------

=================================
Vihuela-DFT interface description
=================================

1 Conventions
=============

Vihuela-DFT is the production-test path of the embedded FPGA array of the
SmartNIC SoC. This document states what is seen at the ports and registers of
the top level ``vihuela`` and of the hardened tile ``vihuela_tile``, fully
enough to verify either level from it.

Core-domain timing is counted in ``core_clk`` cycles and ring timing in
``ring_clk`` cycles. Edge *n* is a rising edge of the clock. A signal that is
presented in cycle *n* is stable from just after edge *n* until edge *n* + 1,
which samples it. A transfer on a valid and ready pair happens at an edge that
samples both high. Bit and byte numbers count from 0 at the least significant
end. Register fields that are not listed read as 0 and ignore writes.

The following parameters fix the sizes that the ports and registers depend on.

=====================  =======  ==============================================
Parameter              Value    Meaning
=====================  =======  ==============================================
``GROUPS``             8        Column groups, tiles and SRAMs
``SLICE_BITS``         256      Bits of a frame slice
``WORD_BITS``          64       Bits of a compressed word
``SLICES``             256      Slices of a session for each group
``FAIL_LOG_DEPTH``     22       Fail log entries of a tile (8 to 32 accepted)
``TILE_SCAN_CHAINS``   24       Scan chains of one tile
``TOP_CORE_CHAINS``    16       Scan chains of the top's ``core_clk`` flops
``TOP_RING_CHAINS``    2        Scan chains of the top's ``ring_clk`` flops
``SCAN_CHAINS``        210      Top scan ports, 8 x 24 + 16 + 2
=====================  =======  ==============================================

2 Tile ports
============

The tile has one clock, ``clk``, and a synchronous reset, ``rst``. It has no
crossing of its own. Its ports are listed in the following table. Every output
is driven by a register, or by a constant where noted.

=======================  ====  =====  =================================================
Port                     Dir   Edge   Function
=======================  ====  =====  =================================================
``clk``                  in    N      ``core_clk`` in ``func``, ``scan_clk`` in ``shift``
``rst``                  in    N      Synchronous reset, active high
``scan_en``              in    N      Scan shift enable
``scan_in[23:0]``        in    N      Scan chain inputs
``scan_out[23:0]``       out   N      Scan chain outputs, 0 while ``scan_en`` is 0
``select``               in    N      Tile selected for a session
``stim_valid``           in    N      A compressed word is present
``stim_first``           in    N      The word is word 0 of a session
``stim_word[63:0]``      in    N      Compressed word
``stim_frame[15:0]``     in    N      Frame address of the word
``stim_index[7:0]``      in    N      Slice index of the word (0 to 255)
``expect_slice[255:0]``  in    N      Expected slice, straight from the group's SRAM
``reg_req``              in    N      Register request, one cycle
``reg_write``            in    N      1 for a write, 0 for a read
``reg_addr[5:0]``        in    N      Register address
``reg_wdata[15:0]``      in    N      Write data
``reg_rdata[15:0]``      out   N      Read data
``drain_valid``          out   N      A fail-record beat is present
``drain_ready``          in    N      The top takes the beat
``drain_data[63:0]``     out   N      Fail-record beat
``drain_last``           out   N      Last beat of a record
``busy``                 out   N      The pipeline or the fail log holds data
``frame_wdata[255:0]``   out   S      Frame write data
``frame_waddr[15:0]``    out   S      Frame write address
``frame_we``             out   S      Frame write strobe
``frame_raddr[15:0]``    out   S      Frame read address
``frame_re``             out   S      Frame read strobe
``frame_rdata[255:0]``   in    S      Frame readback slice
=======================  ====  =====  =================================================

2.1 Stimulus and frame write
----------------------------

The top asserts ``stim_valid`` only while ``select`` is 1. A word presented on
``stim_word`` with ``stim_valid`` in cycle *t* is written to the fabric in cycle
*t* + 5. In that cycle ``frame_we`` is 1, ``frame_waddr`` equals the word's
``stim_frame`` and ``frame_wdata`` holds the slice that the word produces
(section 4). The path has exactly five register stages and never stalls, so the
latency at the pins is 5 cycles for every word, with or without gaps between
words.

In cycle *t* + 6 the tile reads the same frame back. ``frame_re`` is 1 and
``frame_raddr`` equals ``stim_frame``. A cycle without a word (a bubble) gives a
cycle with ``frame_we`` at 0 five cycles later and with ``frame_re`` at 0 six
cycles later. ``frame_wdata``, ``frame_waddr`` and ``frame_raddr`` change only
in a cycle whose strobe is 1.

2.2 Readback and expected slice
-------------------------------

The fabric returns the read data ``READ_LATENCY`` cycles after it samples the
read strobe, where ``READ_LATENCY`` is set in the tile's ``CONTROL`` register (1
to 4). For a word presented in cycle *t*, the tile samples ``frame_rdata`` at
edge *t* + 7 + ``READ_LATENCY`` and ``expect_slice`` at edge *t* + 7. The top
issues the SRAM read for the word so that its read data is on
``expect_slice`` in cycle *t* + 6. The tile samples neither input in any other
cycle, so either may change freely between those edges.

Because each word writes its frame in cycle *t* + 5 and reads it in cycle *t* +
6, a session reads back every frame that it writes, and the read returns the
data just written. A read and a write never address the same frame in the same
cycle within a session, since the frame addresses of one session are distinct
(section 6.3).

2.3 Register port
-----------------

A request is presented for one cycle with ``reg_req`` at 1. A request in cycle
*c* is sampled at edge *c* + 1. A write takes effect at edge *c* + 2. For a read,
``reg_rdata`` holds, from cycle *c* + 2 until the next read replaces it, the
value that the register holds in cycle *c* + 1, just after the sample edge. The
requester leaves at least two idle cycles between requests. A request sampled
while ``rst`` is 1 is ignored. The port works whether the tile is selected or
not.

2.4 Fail drain
--------------

Each fail-log entry leaves the tile as a record of five beats on
``drain_data``, with ``drain_last`` on the fifth. ``drain_valid`` and the beat
stay unchanged until the beat is taken, except that a ``CLEAR`` withdraws a
record whose first beat has not been taken (section 3). Records leave in the
order in which their fails were logged. With no record out, an entry's first
beat is offered in the cycle after the edge that logs it, which is cycle *t* +
9 + ``READ_LATENCY`` for a word presented in cycle *t*. Otherwise the next
record's first beat is offered from the edge that takes the previous record's
last beat, or from the edge after it for an entry logged at that edge. The record format is given in section 7.2, with the group field at
0, since the tile does not know its group.

2.5 Busy
--------

``busy`` is 1 from the cycle after a valid word is sampled until the word's
compare has finished, and while the fail log holds an entry. It is 0 only when
the tile holds no word and no entry. The compare of a word presented in cycle
*t* finishes at edge *t* + 8 + ``READ_LATENCY``, one edge after its readback is
sampled, and ``busy`` falls at that edge when no later word and no entry is
held.

2.6 Reset
---------

At an edge that samples ``rst`` at 1, every register of the tile takes its reset
value. Outputs are then 0, the fail log is empty and the registers hold the
values of section 3. ``rst`` reaches every flop, so the tile's clock gates open
while it is 1.

3 Tile registers
================

The tile's registers are 16 bits wide and are listed in the following table.

==========  ===================  ======  =======  ==============================================
Address     Name                 Access  Reset    Fields
==========  ===================  ======  =======  ==============================================
0x00        ``CONTROL``          RW      0x0000   [1:0] ``SOURCE``, [3:2] ``READ_LATENCY`` minus 1
0x01        ``COMMAND``          W       --       [0] ``CLEAR``; reads 0
0x02        ``STATUS``           R       0x0000   [0] ``FAIL``, [1] ``BUSY``, [7:2] ``LOG_COUNT``, [8] ``OVERFLOWED``, 1 while ``OVERFLOW_COUNT`` is not 0
0x03        ``OVERFLOW_COUNT``   R       0x0000   Fails that found the log full, saturating at 0xFFFF
0x04-0x07   ``SEED0``-``SEED3``  RW      0x0000   Ring generator seed, bits 15:0 in ``SEED0``
0x08-0x0B   ``SIGNATURE0``-3     R       0x0000   Signature register, bits 15:0 in ``SIGNATURE0``
0x0C        ``STICKY0``          R       0x0000   Sticky fail bits of bytes 15 to 0
0x0D        ``STICKY1``          R       0x0000   Sticky fail bits of bytes 31 to 16
0x0E        ``COMPARE_COUNT``    R       0x0000   Slices compared since the last clear, saturating
0x10+2t     ``MASK_LO[t]``       RW      0x0000   Mask of bytes 15 to 0 for frame type t
0x11+2t     ``MASK_HI[t]``       RW      0x0000   Mask of bytes 31 to 16 for frame type t
==========  ===================  ======  =======  ==============================================

``SOURCE`` selects the frame data: 0 the decompressor, 1 walking one, 2 walking
zero, and 3 acts as 0. ``READ_LATENCY`` is the field plus 1. ``CLEAR`` sets the
signature, sticky bits, overflow count and compare count to 0 and empties the
fail log. A record whose first beat has already been taken is finished first,
and its entry is then removed. A compare that finishes at the edge of a
``CLEAR`` is cleared with the rest, its count, signature, sticky bits and entry
included. ``LOG_COUNT`` counts the entries held, including one being drained.
Addresses 0x0F and 0x20 to 0x3F read as 0.

A write to ``CONTROL``, ``SEED`` or a mask while the tile is busy takes effect
at its edge, so the slice at which it applies is free, except for a lower
``READ_LATENCY`` as follows. A written ``READ_LATENCY`` that is equal to or
higher than the value held takes effect at the write's edge. A lower value
takes effect there only if no word is held in the delay line at that edge,
that is, if no word presented in cycle *t* has *t* + 7 <= *c* + 2 < *t* + 7 +
``READ_LATENCY``, counted with the value held. Only words presented after the
last edge that sampled ``rst`` at 1 are counted, since that edge empties the
delay line.
Otherwise the field keeps its value and the lower value is dropped, while
``SOURCE`` takes its written value. ``CONTROL`` reads back the value held, so
software can read it back to see whether a lower value was taken. No word is
held while ``BUSY`` is 0, so a write then always takes effect. The readback of a
word is sampled at the first edge *t* + 7 + *L* at which ``READ_LATENCY`` held
in the cycle before is *L*, so every word is compared exactly once. Release 1.0
took a lower value at once and could skip a compare (Vihuela-DFT ECO 1,
section 1). Reads
are allowed at any time (section 2.3).

4 Tile function
===============

4.1 Decompressor
----------------

The ring generator is a 64-bit register. The step function *R* shifts it left
by one place and enters the feedback bit *s*\ [63] xor *s*\ [62] xor *s*\ [60]
xor *s*\ [59] at bit 0 (polynomial x^64 + x^63 + x^61 + x^60 + 1). For word *k*
of a session, the state becomes

   *S*\ :sub:`k` = *R*\ (*P*) xor *W*\ :sub:`k`

where *W*\ :sub:`k` is the word and *P* is the seed for the word with
``stim_first`` at 1 and *S*\ :sub:`k-1` otherwise. The state changes only for
valid words.

The phase shifter gives slice bit *i* (0 to 255) of word *k* as

   *S*\ :sub:`k`\ [*a*] xor *S*\ :sub:`k`\ [*b*] xor *S*\ :sub:`k`\ [*c*]

with *q* = *i* div 64, *a* = *i* mod 64, *b* = (*i* + 21 + *q*) mod 64 and
*c* = (*i* + 43 + 2\ *q*) mod 64. The three taps are distinct for every *i*.

4.2 Walking generator
---------------------

With ``SOURCE`` at 1 the slice of the word with slice index *k* has bit *k* at 1
and every other bit at 0. With ``SOURCE`` at 2 it has bit *k* at 0 and every
other bit at 1. The ring generator still steps.

4.3 Comparator
--------------

For each valid word the error vector is the readback xor the expected slice.
The frame type is bits 15 to 13 of the word's frame address. Byte *j* covers bits
8\ *j* to 8\ *j* + 7, and a byte whose bit *j* is 1 in the mask of the frame type
is cleared in the error vector, which gives the masked error vector *E*. A
slice fails when *E* is not 0.

For every compared slice, failing or not:

* the signature becomes *R*\ (signature) xor *E*\ [63:0] xor *E*\ [127:64] xor
  *E*\ [191:128] xor *E*\ [255:192], with *R* as in section 4.1,
* sticky bit *j* is set when byte *j* of *E* is not 0,
* ``COMPARE_COUNT`` counts up by one.

``FAIL`` is the OR of the sticky bits. A failing slice is written to the fail
log if the log holds fewer than ``FAIL_LOG_DEPTH`` entries, and otherwise
counts up ``OVERFLOW_COUNT``. A fail at the edge at which the oldest entry's
last beat is taken still finds the log full and counts in ``OVERFLOW_COUNT``.
An entry holds the frame address, slice index, frame type and *E*.

5 Top ports
===========

The top's ports are listed in the following table, grouped by interface.

===========================  ====  =====  ==========  =====================================
Port                         Dir   Edge   Clock       Function
===========================  ====  =====  ==========  =====================================
``core_clk``                 in    N      --          Core clock, 1.0 GHz
``core_rst_n``               in    N      async       Core reset, active low
``s_axis_tdata[127:0]``      in    N      core_clk    Input stream data
``s_axis_tvalid``            in    N      core_clk    Input stream valid
``s_axis_tready``            out   N      core_clk    Input stream ready
``s_axis_tlast``             in    N      core_clk    Last beat of a load or of a compare
``s_axis_tuser``             in    N      core_clk    First beat of a load or of a compare
``m_axis_tdata[63:0]``       out   N      core_clk    Fail-record beat
``m_axis_tvalid``            out   N      core_clk    Output stream valid
``m_axis_tready``            in    N      core_clk    Output stream ready
``m_axis_tlast``             out   N      core_clk    Fifth beat of a record
``ring_clk``                 in    N      --          Ring clock, 100 MHz
``ring_rst_n``               in    N      async       Ring reset, active low
``ring_in_data[15:0]``       in    N      ring_clk    Ring beat in
``ring_in_valid``            in    N      ring_clk    Ring beat valid in
``ring_out_data[15:0]``      out   N      ring_clk    Ring beat out
``ring_out_valid``           out   N      ring_clk    Ring beat valid out
``scan_clk``                 in    N      --          Scan clock, 100 MHz
``scan_mode``                in    N      static      1 in ``shift``
``scan_en``                  in    N      scan_clk    Scan shift enable
``scan_in[209:0]``           in    N      scan_clk    Scan chain inputs
``scan_out[209:0]``          out   N      scan_clk    Scan chain outputs
``fabric_wdata[2047:0]``     out   S      core_clk    Frame write data
``fabric_waddr[127:0]``      out   S      core_clk    Frame write addresses
``fabric_we[7:0]``           out   S      core_clk    Frame write strobes
``fabric_raddr[127:0]``      out   S      core_clk    Frame read addresses
``fabric_re[7:0]``           out   S      core_clk    Frame read strobes
``fabric_rdata[2047:0]``     in    S      core_clk    Frame readback
===========================  ====  =====  ==========  =====================================

Column group *g* owns ``fabric_wdata`` and ``fabric_rdata`` bits 256\ *g* to
256\ *g* + 255, ``fabric_waddr`` and ``fabric_raddr`` bits 16\ *g* to 16\ *g* + 15,
and bit *g* of ``fabric_we`` and ``fabric_re``. These are tile *g*'s frame ports
of section 2, through port buffers. The fabric timing of sections 2.1 and 2.2
holds at these pins unchanged: a group's read follows its write of the same
frame by one cycle, and the fabric returns the read data ``READ_LATENCY``
cycles after it samples the read strobe. Scan port bits 24\ *g* to 24\ *g* + 23 are
tile *g*'s chains, bits 192 to 207 the top's ``core_clk`` chains and bits 208
and 209 its ``ring_clk`` chains.

6 Sessions
==========

6.1 Phases
----------

The top is in one of four phases, which ``STATUS.PHASE`` shows: idle, load,
compare and drain. Commands over the ring (section 9) start a load, a compare
or the BIST. A load fills the eight SRAMs with the expected slices of the next
session. A compare writes, reads back and checks 256 frames in every enabled
group, and a drain follows. The drain ends, with ``PHASE`` at 0 and
``SESSION_DONE`` set, within 20 core cycles of the later of the edge that takes
the compare's last input beat and the edge that takes the last record's last
beat on ``m_axis``.

6.2 Load
--------

A load takes exactly 4,096 beats of the input stream. Beat *n* (0 to 4,095)
carries half of the expected slice *s* = (*n* div 2) mod 256 of group *g* = *n*
div 512, bits 127 to 0 when *n* is even and bits 255 to 128 when it is odd.
``s_axis_tready`` is 1 from the cycle after the edge that performs ``LOAD``
until the edge that takes the load's last beat, so a load with
``s_axis_tvalid`` held at 1 takes 4,096 cycles. Once the pair of a slice is in,
the slice is written to address *s* of SRAM *g*. The load ends with the
4,096th beat and sets ``LOADED``.

6.3 Compare
-----------

A compare takes exactly 128 beats, which carry the 256 words of the session:
word 2\ *m* is ``s_axis_tdata[63:0]`` of beat *m* and word 2\ *m* + 1 is bits 127 to
64. ``s_axis_tready`` is 1 from the cycle after the edge that performs
``COMPARE``. The input takes at most one beat every two cycles and issues one
word in every cycle that it holds one, so with ``s_axis_tvalid`` held at 1 the
array receives a word in every cycle. A cycle in which the input holds no word
is a bubble: no strobe, no SRAM read and no generator step are issued for it,
and the session's result does not change.

``TILE_ENABLE`` and ``FRAME_BASE`` are sampled when the compare starts. Word
*k* goes to every enabled tile with slice index *k* and frame address
``FRAME_BASE`` + *k* (modulo 65,536), with ``stim_first`` on word 0, and
group *g*'s SRAM is read at address *k* for it. Word 2\ *m* of the beat taken
at edge *e* is on ``fabric_we`` in cycle *e* + 8, and word 2\ *m* + 1 in cycle
*e* + 9, for every group and session. Tiles and SRAMs of groups that are not
enabled get no word and no read, and their frame strobes stay 0. Their clocks
stay gated off but for register accesses.

6.4 Stream rules
----------------

``s_axis_tuser`` marks beat 0 of a load or of a compare, and ``s_axis_tlast``
beat 4,095 of a load or beat 127 of a compare. A beat whose ``tuser`` or
``tlast`` differs from this sets ``PROTOCOL_ERROR``, and is still used by its
position. ``PROTOCOL_ERROR`` is set at the second edge after the edge that
takes the beat. ``s_axis_tready`` is 0 in the idle and drain phases, during the
BIST and in reset.

7 Fail records
==============

7.1 Collection
--------------

The fail collector takes records from the tiles' fail drains round-robin. After
a record from group *g* it looks at groups *g* + 1, *g* + 2 and so on, wrapping
at 8, takes the next group that has a record, and sends that record's five
beats with no other beat between them. The collector holds beats of at most one
record of each group, so it takes a group's next record only after that
group's previous record has left on ``m_axis``. Records of one group leave in
compare order. A group takes part once its record's first beat has reached the
collector, which the ports do not show, so the order between groups is free at
the ports. Records are sent during the compare and drain phases, and
``m_axis_tvalid`` with its beat stays unchanged until ``m_axis_tready`` takes
it.

7.2 Record format
-----------------

A record is five 64-bit beats, as in the following table.

====  ==========  ============================================================
Beat  Bits        Content
====  ==========  ============================================================
0     15:0        Frame address
0     23:16       Slice index
0     26:24       Frame type
0     29:27       Group
0     63:30       0
1     63:0        *E*\ [63:0]
2     63:0        *E*\ [127:64]
3     63:0        *E*\ [191:128]
4     63:0        *E*\ [255:192], with ``m_axis_tlast`` at 1
====  ==========  ============================================================

8 Register ring
===============

8.1 Frames
----------

The ring carries frames of two beats, a header and a data beat, on
``ring_in_data`` with ``ring_in_valid`` at 1 in both cycles. The first valid beat
after a reset is a header, and headers and data beats alternate from then on.
A data beat may follow its header after cycles with ``ring_in_valid`` at 0.
The beats pass nine nodes in the order 0 to 8, each adding one ``ring_clk``
cycle, so a beat sampled at ``ring_in`` at edge *e* is on ``ring_out`` in cycle
*e* + 8. Nodes 0 to 7 serve tiles 0 to 7, and node 8 the top's control
registers. The header fields are listed in the following table.

======  ==========  =================================================================
Bits    Field       Meaning
======  ==========  =================================================================
15:12   ``NODE``    Node addressed, 0 to 8; frames for 9 to 15 pass unchanged
11:10   ``OP``      0 read, 1 write, 2 poll; frames with 3 pass unchanged
9:4     ``ADDR``    Register address
3:1     ``STATUS``  Set to 0 by the master, and by the addressed node as below
0       --          Passed unchanged
======  ==========  =================================================================

The ``ADDR`` field of a poll is ignored. The data beat carries the write data
of a write. The addressed node replaces it with the read data in a poll that
answers ``DONE`` for a read, and with 0 in any other poll. Read and write
requests leave it unchanged. The status codes are listed in the following
table.

====  ===============  ==================================================================
Code  Name             Meaning
====  ===============  ==================================================================
0     ``NEW``          Not yet served; a frame still ``NEW`` at ``ring_out`` had no node
1     ``ACCEPTED``     The node took the request
2     ``BUSY``         The node holds an access or an uncollected result; retry later
3     ``DONE``         Poll: the access was performed; a read's data is in the data beat
4     ``DROPPED``      Its target was in reset; nothing was changed by the access
5     ``NO_RESULT``    Poll: the node holds neither an access nor a result
====  ===============  ==================================================================

8.2 Accesses
------------

A node serves only headers addressed to it with ``STATUS`` at ``NEW``. It holds
one access at a time:

* A read or write while the node is idle and its target is not in reset is
  ``ACCEPTED``. The node carries it into ``core_clk`` through a
  request-acknowledge handshake and performs it there.
* A read or write while the target is in reset is ``DROPPED`` at once, also
  while the node holds an access or a result, which it keeps.
* A read or write while the node holds an access or an uncollected result is
  ``BUSY``. The master retries it.
* A poll is ``BUSY`` while the access is in flight, and answers ``DONE`` or
  ``DROPPED`` once it has ended, which frees the node for the next request.
  A poll to an idle node is ``NO_RESULT``.

Every access is a request followed by polls until one answers ``DONE`` or
``DROPPED``. An accepted access ends within 8 ``ring_clk`` cycles of its data
beat unless a reset intervenes. Back-to-back requests to one node therefore see ``BUSY``
until the first has been polled.

The target of nodes 0 to 7 is the tile, which counts as in reset from the
first edge at which its ``rst`` is 1 until the first edge at which it is 0
again. The target of node 8 is the top's core logic. An access that is in flight
when its node sees the target's reset is ``DROPPED``. The reset then leaves
every register of the target at its reset value, whether or not the access had
reached it. An access is never performed twice, and an access answered
``DONE`` was performed exactly once.

9 Top control registers
=======================

Node 8 serves the registers in the following table, all in ``core_clk``,
through a register port timed as in section 2.3.

=======  ===================  ======  =======  =======================================================
Address  Name                 Access  Reset    Fields
=======  ===================  ======  =======  =======================================================
0x00     ``COMMAND``          W       --       [0] ``LOAD``, [1] ``COMPARE``, [2] ``BIST``, [3] ``CLEAR``; reads 0
0x01     ``STATUS``           R       0x0000   [1:0] ``PHASE``, [2] ``BIST_BUSY``, [3] ``BIST_DONE``, [4] ``BIST_FAIL``,
                                               [5] ``LOADED``, [6] ``SESSION_DONE``, [7] ``COMMAND_ERROR``,
                                               [8] ``PROTOCOL_ERROR``
0x02     ``TILE_ENABLE``      RW      0x00FF   [7:0] groups taking part in the next compare
0x03     ``FRAME_BASE``       RW      0x0000   Frame address of word 0 of the next compare
0x04     ``BIST_FAIL_MAP``    R       0x0000   [7:0] SRAMs that failed a BIST since ``CLEAR``
0x05     ``RECORD_COUNT``     R       0x0000   Records whose last beat has been taken since the last ``CLEAR``, counted at the edge after the take, saturating
=======  ===================  ======  =======  =======================================================

``PHASE`` is 0 idle, 1 load, 2 compare and 3 drain. ``LOAD``, ``COMPARE`` and
``BIST`` are each accepted only in the idle phase with no BIST running, and
``COMPARE`` only with ``LOADED`` set. A write with more than one of them set, or
with one that is not accepted, does nothing but set ``COMMAND_ERROR``.
``CLEAR`` clears ``BIST_DONE``, ``BIST_FAIL``, ``SESSION_DONE``,
``COMMAND_ERROR``, ``PROTOCOL_ERROR``, ``BIST_FAIL_MAP`` and ``RECORD_COUNT``,
and can come with a command. ``BIST_DONE`` and ``SESSION_DONE`` stay set until
a ``CLEAR``. A load leaves ``LOADED`` as it is until its last beat sets it, and
a compare leaves it set, so one load can serve several compares. A BIST clears
``LOADED``, since it overwrites the SRAMs. Writes to ``TILE_ENABLE`` and
``FRAME_BASE`` during a compare apply to the next one. A tile's ``select`` is 1
while its group is enabled in the compare and drain phases. Addresses 0x06 to
0x3F read as 0 and ignore writes.

10 March BIST
=============

The BIST runs March C- on all eight SRAMs in parallel, with all-zero and
all-one words: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0), where up counts addresses 0 to 255 and down 255 to 0. It takes one SRAM
access a cycle, 2,560 accesses in all, and sets ``BIST_DONE`` and clears
``BIST_BUSY`` at the 2,568th edge after the edge that performs its command. A
checker beside each SRAM compares every read with its expected word and
registers the result. A registered mismatch sets the SRAM's bit in
``BIST_FAIL_MAP`` and ``BIST_FAIL`` at the second ``core_clk`` edge after it,
while ``BIST_BUSY`` is still 1, so software can see a failing SRAM before the
BIST ends. Releases 1.0 to 1.2 set both only at the BIST's end (Vihuela-DFT
ECO 2, section 1). Both collect over BISTs until a ``CLEAR``, so a map read
after two BISTs shows the SRAMs that failed either. They collect at every edge
from the third after the one that performs the ``BIST`` command up to the edge
that sets ``BIST_DONE``, and a ``CLEAR`` performed at one of these edges leaves
them as they are while it clears the other fields as usual. A ``CLEAR``
written while a BIST runs therefore keeps ``BIST_FAIL`` and ``BIST_FAIL_MAP``.
Near the BIST's end the order is free: a ``CLEAR`` performed after the edge
that sets ``BIST_DONE`` clears all three. The input stream is closed and the tiles idle while
the BIST runs. Each SRAM has its own March sequencer beside its checker, and
the eight run in step.

11 SRAM
=======

Each group has one ``fakeram7_256x256`` behind the wrapper ``expect_ram``,
which clocks it only in cycles with an access. An access presented in cycle
*c* is performed at edge *c* + 1, and a read's data is on ``rd_out`` from just
after that edge until the next read. A write leaves ``rd_out`` unchanged and
stores the data as given. The behavioural model of the testbenches and
gate-level runs follows this. For IR analysis each SRAM is modelled at 8 mW
when it reads every cycle and at 0.5 mW when disabled, so figures that rest on
this model are estimates.

12 Resets
=========

12.1 Core reset
---------------

``core_rst_n`` is asserted and released asynchronously and is sampled by a
two-flop synchronizer on ``core_clk``, so the core reset is asserted and
released on clock edges. Let *A* be the first edge that samples ``core_rst_n``
at 0. The reset then acts as follows:

* ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from just after edge *A* + 1, so
  no stream transfer happens at edge *A* + 2 or later. A beat taken at edge *A*
  or *A* + 1 is discarded.
* The top's core logic takes its reset values at edge *A* + 2.
* The tiles' ``rst`` is 1 from just after edge *A* + 3, and the tiles take
  their reset values at edge *A* + 4. Frame strobes are 0 after it.
* Nodes 0 to 8 answer requests ``DROPPED`` from when they see the reset, and
  drop any access in flight.

Let *B* be the first edge that samples ``core_rst_n`` at 1 again. The top's
core logic runs from edge *B* + 2 and the tiles from edge *B* + 4. A ring node
serves its target again within 4 ``ring_clk`` cycles of the target's release.
``s_axis_tready`` rises only when a command opens the input. A core reset alone
leaves the ring's frames and ring logic as they are, and its phase, registers,
SRAM ``LOADED`` state, logs and results are lost.

``core_rst_n`` must stay at 0 for at least 6 ``ring_clk`` periods (60 ns). That
covers the ring side's synchronizer (3 edges), the withdrawal of a request in
flight (1 edge), the core side's synchronizer (2 ``core_clk`` edges) and the
reset pipeline to the tiles, so that no request survives the reset.

12.2 Ring reset
---------------

``ring_rst_n`` is sampled by a two-flop synchronizer on ``ring_clk``. Let *C* be
the first ring edge that samples it at 0. ``ring_out_valid`` is 0 from just
after edge *C* + 1, and the ring logic takes its reset values at edge *C* + 2.
Beats sampled at ``ring_in`` from edge *C* + 1 on are lost, as are the frames in
the ring and any uncollected result. An access whose request has already
reached ``core_clk`` is still performed there, once, and nothing reports it.
The core logic, sessions and registers are unaffected.

Let *D* be the first ring edge that samples ``ring_rst_n`` at 1 again. The ring
logic runs from edge *D* + 2, and a header sampled at edge *D* + 2 is served.
``ring_rst_n`` must stay at 0 for at least 4 ``ring_clk`` periods (40 ns), so
that every node's core side has ended the old handshake before its ring side
starts a new one.

12.3 Both resets
----------------

Either reset can start and end in any order relative to the other, and each
acts as above. With both released and their minimum lengths met, the block is
in its reset state.

13 Scan
=======

In ``shift`` ``scan_mode`` is 1 and a clock mux at each clock root gives both
domains ``scan_clk``. Both resets are held inactive. ``fabric_we``, ``fabric_re``,
``m_axis_tvalid``, ``s_axis_tready`` and ``ring_out_valid`` are held at 0 at the
ports while ``scan_mode`` is 1, so that shifting writes no frame and offers no
transfer. Every flop but the reset and crossing synchronizers is a scan flop,
in chains of at most 400 flops that never mix ``core_clk`` and ``ring_clk``
flops. Every ``scan_out`` of both levels is 0 while ``scan_en`` is 0, so
that the chains are invisible in functional operation and the RTL, which ties
them to 0, matches the stitched netlists there. In ``func`` ``scan_mode`` and
``scan_en`` are 0.

14 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

================================================================  ==============================================================
Case                                                              Outcome
================================================================  ==============================================================
Ring write to a tile register during compare                      Takes effect at its edge; the slice at which it applies is free
Lower ``READ_LATENCY`` with a word in flight                      Dropped; ``CONTROL`` reads back the value held (section 3)
Ring read of a tile register during compare                       Returns the value of section 2.3
Command during load, compare, drain or BIST                       Not accepted; sets ``COMMAND_ERROR``
Command or ``CLEAR`` at the edge that ends a load, drain or BIST  The command is refused and sets ``COMMAND_ERROR``. A ``CLEAR`` leaves the ``SESSION_DONE`` or ``BIST_DONE`` that the edge sets
``CLEAR`` during a BIST                                           ``BIST_FAIL`` and ``BIST_FAIL_MAP`` kept; at the end the order is free
``TILE_ENABLE`` or ``FRAME_BASE`` in a compare                    Applies to the next compare
Drain during compare                                              Records leave as they are logged; the compare never waits
Output back-pressure                                              The fail logs fill, then ``OVERFLOW_COUNT`` counts
Tile ``CLEAR`` during a drain                                     The record in progress finishes, the rest are removed
Two groups fail on one frame and slice                            Two records, told apart by their group field
Frame read and write in one cycle                                 Never to one frame within a session
Two requests to one ring node                                     The second is ``BUSY`` until the first is polled
Core reset during a ring access                                   ``DROPPED``, never performed twice
Ring reset during a ring access                                   Performed at most once, result lost
================================================================  ==============================================================
