.. ------------------------------------------------------------------------
.. specification.rst    Specification of Vihuela-DFT
.. ------------------------------------------------------------------------

=========================
Vihuela-DFT specification
=========================

1 Design
========

Vihuela-DFT is the production-test path of the embedded FPGA array in the
SmartNIC SoC. It writes structural patterns into the LUTs and routing muxes of
the array's eight column groups through the configuration frames, and checks
what the frames read back. The block is implemented in ASAP7 at 1.0 GHz. Its
top level ``vihuela`` holds eight instances of the hardened tile
``vihuela_tile``, one per column group, eight ``fakeram7_256x256`` SRAMs and
its own logic.

Ports, registers, timing and protocols are given in the Vihuela-DFT interface
description, which this document cites by section and does not repeat. Flop,
cell, area and power figures marked as estimates are planning figures. The
first synthesis and placement replace them with counts, and runs/ records
those counts.

1.1 Sessions
------------

A session is started and watched over the register ring. After idle it passes
through the phases in the following table (interface description, section 6).

=======  ==========================  ===========================================  ======================
Phase    Input stream                Work                                         Length
=======  ==========================  ===========================================  ======================
Load     4,096 beats of 128 bits     Beat pairs form 256-bit expected slices,     4,096 cycles
                                     each written to the SRAM of its group
Compare  128 beats of two words      Every enabled tile writes, reads back and    256 cycles without gaps
                                     checks one frame slice for each word
Drain    Closed                      The remaining fail records leave on the      Until the last record has
                                     output stream                                left on the output stream
=======  ==========================  ===========================================  ======================

In the compare phase each 64-bit word is broadcast to the enabled tiles with
its slice index and frame address. The tile expands the word into a 256-bit
slice and writes it to its group's frame, then reads the same frame back in
the next cycle. The group's SRAM supplies the expected slice for the same word,
and the tile compares the readback with it once the fabric's read latency has
passed. With a word in every cycle the eight tiles compare 2,048 bits a cycle.

A cycle without a word is a bubble. Each word carries a valid bit through the
whole compare pipeline, and no strobe, SRAM read, generator step or delay-line
entry is made for a bubble. A gap in the stream therefore delays the session
but does not change its result.

Each failing slice is logged in its tile. The fail collector drains the logs
round-robin as records of five 64-bit beats, which carry the group number, so
that fails of two groups on one frame can be told apart (interface
description, section 7).

2 Tile
======

2.1 Units
---------

The tile is logic only, with one clock and a synchronous reset. Its units are
listed in the following table. The counts are estimates at a fail-log depth of
16.

=======================  ==========================================================  =====  ======
Unit                     Function                                                    Flops  Cells
=======================  ==========================================================  =====  ======
``decompressor``         Input register, 64-bit ring generator with its seed,        400    1,400
                         XOR phase shifter to 256 bits, output register
``walking_generator``    Walking one or walking zero, one position per slice         270    600
``frame_writer``         Source select and the south-edge registers of data,         600    1,200
                         addresses and strobes
``delay_line``           Four slots written in turn as slices arrive, each           1,030  1,600
                         holding a slice with its frame address and slice index,
                         read ``READ_LATENCY`` edges after its write
``readback_comparator``  Expected and readback input registers, XOR, byte            600    1,500
                         reduction, mask by frame type, fail detect
``mask_table``           Byte masks of eight frame types, 8 x 32 bits                256    500
``signature_register``   64-bit MISR over the masked error vector                    64     400
``sticky_fail``          Sticky fail bit of each byte, summary, overflow count       50     150
``fail_log``             ``FAIL_LOG_DEPTH`` entries of frame address, slice index,   4,600  7,000
                         frame type and error vector, drained as 64-bit beats
``tile_registers``       Core-domain register port served by the tile's ring node    150    400
Total                                                                                8,020  14,750
=======================  ==========================================================  =====  ======

``FAIL_LOG_DEPTH`` is the only sizing parameter. It is set after the first
synthesis so that the tile comes nearest 23,000 placed instances, within the
accepted range of 8 to 32, and it is never used to add or remove function. An
entry costs about 280 flops and 450 to 650 placed instances. In the runs
recorded as vihuela_tile_log_depth, the placed tile held 18,025 instances and
7,563 flops at a depth of 16, 19,832 instances at 20, and 21,182 instances
with 9,251 flops at 22, before the clock tree and hold repair. The depth is
therefore 22. The 24 scan chains of the tile hold at most 9,600 flops
(section 7), so 22 is also the deepest log that the scan ports allow, with
chains of 373 to 386 flops. The clock tree and hold repair then added 560
buffers and 3,570 hold cells, so the routed tile holds 26,153 instances (run
vihuela_tile_routed), 14% over the estimate.

2.2 Stimulus path
-----------------

The stimulus path has exactly five register stages from the tile's input pins
to its south-edge frame outputs, as in the following table. For a word at the
pins in cycle *t*, stage *n* is loaded at edge *t* + *n*, which puts
``frame_we`` at 1 in cycle *t* + 5 (interface description, section 2.1).

=====  ==============================================================  =====================
Stage  Register                                                        Unit
=====  ==============================================================  =====================
1      Word, frame address, slice index and valid bit                  ``decompressor``
2      Ring generator state                                            ``decompressor``
3      Phase shifter output                                            ``decompressor``
4      Source select between decompressor and walking generator        ``frame_writer``
5      South-edge registers of frame data, address and strobe          ``frame_writer``
=====  ==============================================================  =====================

The path has no stall. Each bit of the generator state feeds about 12 phase
shifter outputs spread across the full width of the tile. That fan-out lies
between stages 2 and 3 and has a whole cycle, and it cannot be pipelined
further without breaking the five-cycle bound. The decompressor is placed at
the north centre of the tile to keep those wires short.

2.3 Compare timing
------------------

The compare of one word follows the cycles in the following table, counted
from the cycle *t* in which the word is at the tile's pins. *RL* is the
``READ_LATENCY`` of the tile's ``CONTROL`` register (1 to 4).

==========================  ===================================================================
Cycle or edge               Event
==========================  ===================================================================
Cycle *t* + 5               ``frame_we``, ``frame_waddr`` and ``frame_wdata`` present the slice,
                            and the top presents the SRAM read of the word
Edge *t* + 6                The fabric samples the write and the SRAM is clocked
Cycle *t* + 6               ``frame_re`` and ``frame_raddr`` present the read of the same frame,
                            and the expected slice is on ``expect_slice``
Edge *t* + 7                The fabric samples the read and the tile registers the expected slice
Edge *t* + 7 + *RL*         The tile registers the readback, and the expected slice reaches the
                            delay-line stage *RL*
==========================  ===================================================================

The fabric therefore samples frame data at the edge that samples its write
strobe, and returns read data *RL* cycles after the edge that samples its read
strobe. The comparator then forms the masked error vector and updates the
signature, sticky bits, compare count and fail log (interface description,
section 4.3). ``busy`` stays at 1 until that has finished.

The expected slice is held for *RL* + 1 edges in all, once in the expected
input register and *RL* times in the delay line. Four delay-line stages
therefore cover the largest latency, and the comparator's estimate includes
both input registers.

3 Top
=====

The top's units are listed in the following table.

=========================  =====  ======================================================================
Unit                       Count  Function
=========================  =====  ======================================================================
``stream_input``           1      128-bit AXI4-Stream slave that splits beats into words or expected
                                  halves by phase
``expect_loader``          1      Pairs beats into slices and writes them over a pipelined bus to the
                                  SRAMs
``expect_ram``             8      Wrapper of one ``fakeram7_256x256`` with its own clock gate, so that
                                  the macro is clocked only in cycles with an access
``stimulus_broadcast``     1      Pipelined fan-out of each word to the eight tiles, each branch gated
                                  by its tile enable
``session_sequencer``      1      Phases, frame addresses, SRAM read addresses and tile selects
``fail_collector``         1      Round-robin drain of the tile fail logs onto the output stream
``ring_node``              9      One node per tile and one for the top's control registers, chained on
                                  ``ring_clk``, each with a one-entry handshake into ``core_clk``
``march_bist``             8      March C- sequencer of one SRAM, the eight started together over the
                                  ring and running in step
``bist_checker``           8      Compare of each read of one SRAM with its expected word
``clock_mux``              2      Selects ``scan_clk`` at a clock root in ``shift``
``clock_gate``             Many   Clock gate cell
``reset_sync``             2      Two-flop synchronizer of ``core_rst_n`` or ``ring_rst_n``
``sync_cell``              Many   Two-flop synchronizer of a crossing signal
=========================  =====  ======================================================================

The top holds about 4,000 flops (estimate). The read bus of each SRAM goes to
its tile without a register at the top, so the macro's clock-to-output, the
wire and the tile's expected input register share one core cycle (section 10).
SRAMs, clock gates and synchronizers are instantiated only through their
wrappers.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has the three clocks in the following table. The sign-off limits
give each clock 30 ps of setup and 8 ps of hold uncertainty.

=============  =======  =========  =================================================
Clock          Period   Frequency  Relation
=============  =======  =========  =================================================
``core_clk``   1.0 ns   1.0 GHz    Streams, fabric, tiles, SRAMs and the top's core logic
``ring_clk``   10 ns    100 MHz    Asynchronous to ``core_clk``, ring side of the nodes
``scan_clk``   10 ns    100 MHz    Used only in ``shift``, at both clock roots
=============  =======  =========  =================================================

The 1,100 MHz grade runs ``core_clk`` at 909 ps with every other figure of
the table, and its constraints and plan are given in the constraints
derivation, section 6.

A ``clock_mux`` at each of the two clock roots selects ``scan_clk`` while
``scan_mode`` is 1. The tile's ``clk`` port therefore carries ``core_clk`` in
``func`` and ``scan_clk`` in ``shift``.

The top's own registers and the SRAMs share one register tree. Each SRAM's
clock pin hangs behind its clock gate on that tree, so it is balanced with the
registers that launch into it, well inside the lead limit of section 10. The
eight tiles' clock pins have a tree of their own from the core clock mux,
balanced to 5 ps. A tile's registers lie some 265 ps (SS) below its clock pin,
so RVT buffers between the mux and the register tree delay the top's registers
until their mean meets the tiles' registers at FF. The port budgets then count
from the registers that take the fabric bits, whether the block is timed with
its tiles as views or flat. Each tile's ``drain_ready`` comes straight
from one flop of its group's queue in the collector.

The only crossings between ``core_clk`` and ``ring_clk`` are in the ring nodes
and the reset synchronizers. A node carries an access with a request and an
acknowledge, each through a two-flop synchronizer, and holds the data stable
while the request is seen. The ring side of a node also synchronizes the reset
of its target. The crossings are bounded by a maximum delay of 1.0 ns.

4.2 Clock gating
----------------

The clock gates and their enables are listed in the following table.

=============================  =====================================================================
Gate                           Enabled while
=============================  =====================================================================
Tile root, at the ``clk`` pin  ``select`` is 1, or a register request has arrived and its access
                               has not finished (interface description, section 2.3), or ``busy``
                               is 1, or ``rst`` is 1
Register groups                The group loads, or the reset of its domain is asserted
Release 1.4's error mask,      The group loads a value other than the one that it holds (the
sticky bits, signature and     mask differs, a new byte fails, the signature or the folded error
fail-log pointers              is not zero, or the log takes a clear, fail, beat or last beat),
                               or ``rst`` is 1
``expect_ram``                 The SRAM has an access in the cycle (load write, compare read or BIST)
``stimulus_broadcast`` branch  The group is enabled for the compare
=============================  =====================================================================

The root gate takes the register term so that a tile can be programmed before
its session and read after it, and the ``busy`` term so that its pipeline and
fail log drain after ``select`` falls. A gate in front of flops has the
reset of its domain in its enable, because the resets are synchronous and a
closed gate would otherwise keep them from the flops. Only the synchronized
reset is used in enables.

4.3 Resets
----------

ASAP7 has no scan flop with an asynchronous reset, so every functional
register has a synchronous reset or none. Each reset pin is sampled by a
two-flop synchronizer on its own clock, on assertion as well as on release,
and only that registered reset drives flops, clock-gate enables and port
gating. Note that both clocks must therefore run while a reset is asserted.
Each port closes one edge before the logic behind it takes its reset. The
following table summarizes the two resets (interface description, section 12,
with edges *A* to *D* as defined there).

=================  ========================================  ========================================
Item               ``core_rst_n``                            ``ring_rst_n``
=================  ========================================  ========================================
Ports closed       ``s_axis_tready`` and ``m_axis_tvalid``   ``ring_out_valid`` after *C* + 1
                   after *A* + 1
Logic reset        Top at *A* + 2, tiles at *A* + 4          Ring logic at *C* + 2
Access in flight   ``DROPPED``, never performed              Performed at most once, result lost
Lost               Phase, registers, ``LOADED``, logs and    Frames in the ring and uncollected
                   results                                   results
Kept               Ring logic and frames                     Core logic, sessions and registers
Running again      Top from *B* + 2, tiles from *B* + 4      Ring logic from *D* + 2
Minimum length     6 ``ring_clk`` periods (60 ns)            4 ``ring_clk`` periods (40 ns)
=================  ========================================  ========================================

The core reset is counted in ring periods because the ring side of each node
must see it and withdraw a request in flight before the core side leaves
reset. Otherwise a request in flight could reach the core logic again after
the release, and its access would be performed twice. The ring side needs 3
edges for its synchronizer and 1 more for the withdrawal, which takes at most
40 ns from the assertion. The core side's synchronizer and the reset pipeline
to the tiles add 4 core cycles. The minimum of 60 ns leaves more than one ring
period of margin.

The ring reset must hold the ring side of each node in reset until the old
handshake has ended, so that a new request never meets a stale acknowledge.
The core side needs a few core cycles to see the request withdrawn and drop its
acknowledge, and the ring side's synchronizer then needs two ring edges to see
the acknowledge low. The minimum of 4 ring periods covers both.

Either reset can start and end in any order relative to the other. With both
released after their minimum lengths the block is in its reset state.

4.4 Modes
---------

The block has the two modes in the following table.

============================  ======================================  ============================================
Item                          ``func``                                ``shift``
============================  ======================================  ============================================
``scan_mode``                 0, by case analysis                     1
``scan_en``                   0, by case analysis                     Timed as an ordinary input
Clock at both roots           ``core_clk`` and ``ring_clk``           ``scan_clk``
Resets                        Active                                  Held inactive
Port budgets                  Streams 500 ps, fabric 400 ps, ring     Every port 4 ns against ``scan_clk``
                              5 ns
Held at 0                     None                                    ``fabric_we``, ``fabric_re``,
                                                                      ``m_axis_tvalid``, ``s_axis_tready``,
                                                                      ``ring_out_valid``
============================  ======================================  ============================================

Because ``scan_en`` is timed in ``shift``, both shift and capture paths are
timed at 10 ns. The five outputs are held at the ports so that shifting writes
no frame and offers no transfer, while their flops stay in the chains.

5 Floorplan
===========

5.1 Tile
--------

Each tile is a 2:1 rectangle, long side east to west, sized from its
synthesized and scan-inserted cell area at 52% utilization. The estimated
3,900 um2 of cells need 3,900 / 0.52 = 7,500 um2. A 2:1 outline of that area
is 2\ *h* x *h*, where *h* is the square root of 3,750 um2 (61.2 um), so the
tile is about 122 x 61 um.

The decompressor sits at the north centre beside the stimulus pins. The delay
line and comparator sit on the west side, between the expected pins to the
north and the readback pins to the south. The fail log fills the middle band
and the frame writer runs along the south edge.

The tile's pins are listed by edge in the following table, from the port list
of the interface description, section 2.

=====  ====  ==========  =========================================================
Edge   Pins  Mean pitch  Contents
=====  ====  ==========  =========================================================
North  506   0.24 um     ``expect_slice`` (256) in the west half, and in the east
                         half the stimulus (90), register port (40), drain (67),
                         scan (49), ``clk``, ``rst``, ``select`` and ``busy``
South  546   0.22 um     ``frame_wdata`` and ``frame_rdata`` (256 each), addresses
                         (32) and strobes (2)
=====  ====  ==========  =========================================================

On the vertical M5 tracks at 0.048 um that is one pin in four to five
tracks. The east and west edges carry no pins.

5.2 Top
-------

The top die is about 1,040 x 160 um. Its width holds eight tiles of 122 um and
seven channels of 8 um (1,032 um), with 4 um at each end. Its height is the sum
of the bands in the following table, listed from south to north.

=================  ======  ==================================================================
Band               Height  Contents
=================  ======  ==================================================================
South port strip   4 um    Buffers of the 4,368 fabric ports, each below its tile pin
Tile row           61 um   Tiles 0 to 7 from west to east in R0, channels of 8 um
SRAM band          84 um   SRAM *g* above the west end of tile *g* in MY, the group's top logic
                           east of it
North port strip   11 um   Stream, ring and scan ports with their buffers and input registers,
                           and the central control above groups 3 and 4
Total              160 um
=================  ======  ==================================================================

The SRAM band is exactly as tall as the macro, which is 33.25 x 84 um. Each
group's top logic has about 89 x 84 um east of its SRAM.

The top's pins are listed by edge in the following table.

=====  =====  ============================================================  ================
Edge   Pins   Contents                                                      Mean pitch
=====  =====  ============================================================  ================
North  660    Core and ring clocks and resets (4), input stream (132),      1.6 um
              output stream (67), ring data (34), scan (423)
South  4,368  Fabric frame interface, 546 pins of group *g* below tile *g*  0.22 um under
                                                                            each tile
=====  =====  ============================================================  ================

No pins are placed below the channels, and each fabric pin lies directly below
the tile pin that it buffers.

5.3 SRAMs and buses
-------------------

The macro's pins are M4 squares on one long edge, which only horizontal M4 can
reach, so an SRAM is placed only in R0 or MY. In MY the pin edge faces east into
the group's logic. The read data pins fill the lower 37 um of that edge and the
write data pins the next 37 um above it, with the address and controls at the
top. Each read bus therefore runs down into the west half of its tile's north
edge, where the expected pins are, and the write bus is fed from the north.
The eight read buses land 2,048 wires on the tiles' north edges side by side.

Tiles route signals on M1 to M6. The top routes signals on M1 to M7 and uses M8
and M9 for power only.

5.4 Spare cells
---------------

From release 1.3 both levels carry clusters of spare cells, so that a late
fix needs new metal masks only. Every cluster holds the same 15 cells, with
its own tie cells, and the clusters are spread so that every logic cell has
one within 25 um in the tile and within 50 um at the top. The spares are 1 to
2% of each level's logic cells. The mix, the placement and the cost are
derived in Vihuela-DFT ECO 2, section 3.

6 Power grid and IR drop
========================

The tile's grid has M1 and M2 rails with M3, M5 and M6 straps, and its supply
pins are on M6. The top straps M7 onto the tiles' M6 and, through M5 and M6
straps over the macros, onto the SRAMs' M4 rails, with an M8 and M9 mesh above.
The supply comes from a bump array at 48 um pitch over the whole die, VDD and
VSS in a checkerboard. Sign-off takes the bumps as voltage sources on M9.

Static drop must stay within 3% of the supply at 1.25 times full-load power.
Drop is linear in current, so that is 3% / 1.25 = 2.4% at full load, which is
the load that sign-off analyses. The drops of the two levels add, and the
budget is split as in the following table. The top carries the whole block's
current from the bumps down to the tiles' pins, so it takes the larger share.

=====  ==================  =========================
Level  At full load        At 1.25 times full load
=====  ==================  =========================
Tile   0.6%                0.75%
Top    1.8%                2.25%
Total  2.4%                3.0%
=====  ==================  =========================

7 Scan
======

Every flop but the reset and crossing synchronizers is a scan flop. Chains hold
at most 400 flops and never mix ``core_clk`` and ``ring_clk`` flops. The chain
counts in the following table are fixed in the ports (interface description,
section 1).

=========================  ======  ==========================  ======================
Partition                  Chains  Scan ports                  Flops at 400 a chain
=========================  ======  ==========================  ======================
Tile *g*                   24      24\ *g* to 24\ *g* + 23      9,600
Top, ``core_clk`` flops    16      192 to 207                  6,400
Top, ``ring_clk`` flops    2       208 and 209                 800
Block                      210     0 to 209
=========================  ======  ==========================  ======================

The tile's 8,020 flops (estimate) need at least 8,020 / 400 = 21 chains. The
24 chains hold them at about 334 flops a chain and leave 20% of room. The top's
18 chains hold up to 7,200 flops against about 4,000, provided that its
``ring_clk`` flops (mainly the ring sides of the nine nodes) stay below 800.
The block has 8 x 24 + 16 + 2 = 210 scan ports, and a chain loads in at most
400 shift cycles (4 us).

From release 1.3 each level also holds spare registers (section 5.4). They
are on no chain, their clock, data, scan input and scan enable are tied low,
and the chain counts and lengths above are unchanged.

8 Clock gating and power
========================

At least 92% of flops are behind clock gates (section 4.2). Each tile's root
gate closes whenever the tile is idle, and each SRAM is clocked only when it is
accessed. The power targets in the following table are measured on the final
routed netlists with gate-level activity from the idle, one-tile and full-load
runs of the top testbench.

=============================  =============================================================
Workload                       Target
=============================  =============================================================
Idle                           Standard-cell power at most 15% of full-load standard-cell power
One column group under test    Total power at most 25% of full-load power, SRAMs included
=============================  =============================================================

Full load has all eight tiles decompressing random stimulus and comparing in
every cycle, with every SRAM reading.

8.1 SRAM power model
--------------------

Each SRAM is modelled at 8 mW when it reads every cycle and at 0.5 mW when it
is disabled. The IR analysis uses this model, and so does the one-tile power
ratio, which includes the SRAMs. It gives the SRAM power of each workload in
the following table, and figures that rest on it are estimates.

=====================  =======  ========  ==========
Workload               Reading  Disabled  SRAM power
=====================  =======  ========  ==========
Full load              8        0         64 mW
1.25 times full load   8        0         80 mW
One tile               1        7         11.5 mW
Idle                   0        8         4 mW
=====================  =======  ========  ==========

With *C*\ :sub:`1` and *C*\ :sub:`8` the standard-cell power of the one-tile
and full-load runs, the one-tile target *C*\ :sub:`1` + 11.5 mW <= 0.25
(*C*\ :sub:`8` + 64 mW) becomes *C*\ :sub:`1` <= 0.25 *C*\ :sub:`8` + 4.5 mW.
The one-tile run must therefore keep its standard cells near a quarter of
their full-load power, because the SRAMs add only 4.5 mW to its allowance.

Sign-off adds a fixed figure to the power that the macro's Liberty gives each
SRAM from its activity. That Liberty charges an SRAM that reads in every cycle
at least 2.82 mW (1.345 pJ on each clock edge, 2.69 mW at 1.0 GHz, and 0.13 mW
of leakage), and a disabled SRAM its leakage alone. The added figure is
therefore 5.2 mW in a run where the SRAMs read and 0.4 mW in a run where they
are disabled, so that no SRAM is counted below this model. One figure serves
all eight SRAMs of a run, so the one-tile run takes the reading figure for
every SRAM, which overstates its SRAM power and IR drop.

9 Size estimates
================

The estimated sizes are listed in the following table beside the figures of
the Vihuela-DFT requirements, Design.

===========  ======  ========================  ==================  ====================
Level        Flops   Cells after synthesis     Placed instances    Requirements
===========  ======  ========================  ==================  ====================
Tile         8,020   14,750                    23,000              About 23,000
Top's own    4,000   Not estimated             25,000              About 15,000
Block        68,000  Not estimated             210,000             About 200,000
===========  ======  ========================  ==================  ====================

The tile grows from 14,750 cells to about 23,000 placed instances with its
clock tree, timing repair, tap cells and the buffers of its 1,052 ports.

The top's own logic needs more than the 15,000 of the requirements. It has
about 5,000 port buffers (4,368 fabric ports and 660 north ports), 4,000
flops, 2,700 cells of BIST checkers and hold buffers on the 2,128 SRAM inputs
(256 write data, 8 address and 2 control bits of each SRAM), which together
exceed 15,000 before any of its control logic is counted. Its estimate is
therefore about 25,000.

``FAIL_LOG_DEPTH`` is still set for the tile's 23,000, and neither level is
padded or cut to meet a count. The block is then 8 x 23,000 + 25,000 =
209,000 instances and eight macros, about 210,000. runs/ records the counts of
the first synthesis and the first placement.

The counts of the routed layouts are listed in the following table, with fill
and decap cells left out (runs vihuela_tile_routed and
vihuela_top_hold_closure).

===========  ======  ========================  ==================
Level        Flops   Cells after synthesis     Routed instances
===========  ======  ========================  ==================
Tile         9,251   18,395                    26,153
Top's own    4,853   16,771                    52,792
Block        78,861  Not counted               262,016
===========  ======  ========================  ==================

The tile exceeds its estimate through the 560 clock buffers and 3,570 hold
cells that its tree and hold repair add after placement (section 2.1). The top
exceeds its estimate mainly through the 16,727 tap cells over its die and its
3,478 hold cells, of which 2,052 lie on the fabric read bits.

10 Expected read bus timing
===========================

Each SRAM is clocked at edge *t* + 6 and the tile registers its read data at
edge *t* + 7 (section 2.3), with no register between them at the top. The
figures of that path are listed in the following table.

===============================================  ==========  ==========================================
Figure                                           Value       Note
===============================================  ==========  ==========================================
Clock period                                     1,000 ps
Setup and hold uncertainty                       30, 8 ps
Macro clock to ``rd_out``                        218 ps      Typical-only model of the macro
Macro clock to ``rd_out`` with the early derate  196 ps      Hold budget at SS
Lead of the SRAM clock over the tile's expected  150 ps      Largest permitted at SS
input register
Lead permitted at FF                             Derived     From the FF-scaled clock-to-output
===============================================  ==========  ==========================================

For setup, 1,000 - 218 - 30 = 752 ps remain for the wire, the tile's input
path and the register's setup time, plus any lead of the SRAM clock.

For hold, the lead of the SRAM clock is the critical figure, because the macro's
clock-to-output is all the hold margin the path has. The SRAM clock pins are
therefore balanced with the top's registers on the register tree, and not with
the tiles' clock pins (section 4.1). The hold budget takes the clock-to-output as 196 ps, 10% below the typical figure and so
more pessimistic than the 5% OCV of sign-off. A lead of 150 ps then leaves
196 - 150 - 8 = 38 ps for the register's hold time. If the pins
were balanced to the tiles' clock pins instead, the tiles' own insertion delay
of 250 to 400 ps at SS would become lead, and hold would fail on all 2,048 bits.

The macro model is typical only, so the figures of this path are estimates.
At FF the macro is faster than that model. The FF hold budget therefore scales
the macro's minimum clock-to-output by the PDK's FF-to-typical delay ratio, and
the timing constraints derive the lead permitted at FF from that figure. Hold
delay is added on the bus where the lead exceeds it. The flat timing run across
the hierarchy checks setup, hold and the lead on all 2,048 bits at SS and FF.

11 Verification
===============

11.1 Reference model
--------------------

The reference model is written in Python from this specification and the
interface description before the RTL. It covers the ring generator and phase
shifter, the walking generator, the comparator with its masks, signature,
sticky bits and fail log, the load order and the fail-record format. It writes
the vectors and expected results that both testbenches read.

11.2 Tile testbench
-------------------

The tile testbench is self-checking and is written from the specification, not
from the RTL. Its runs are listed in the following table with the finding of
the design review that each covers.

=============================  =======================================================================  ========
Run                            Checks                                                                   Finding
=============================  =======================================================================  ========
Decompressed stream            Frame writes against the model for each ``SOURCE`` and                   R1, S1
                               ``READ_LATENCY``, with random gaps, the read of each frame one cycle
                               after its write, and the latency at the pins
                               (``bench_stim_latency_cycles``)
Fails and masks                Masks of each frame type, signature, sticky bits, log overflow,
                               drain back-pressure and ``CLEAR`` during a drain
Registers outside a session    All registers written and read with ``select`` at 0                      R3
Reset                          ``rst`` from a random start with all gates closed, and in mid-stream     R2
Read latency changed           Release 1.1 testbench patch: ``READ_LATENCY`` lowered and raised from    E4, E5
                               each value to each other value in each cycle of a word's flight, under
                               random traffic with fails, ``rst`` in each cycle of a write and of a
                               word's flight
Directed corner runs           Directed tile testbench, an extra bench of the function checks: a raise  E4
                               and a lower value after a reset removed a word, a lower value while a
                               word is held, a drain with ``select`` at 0, ``CLEAR`` at the last slot
=============================  =======================================================================  ========

11.3 Top testbench
------------------

The top testbench is self-checking against the reference model, and it is
written from the specification independently of the RTL. Its runs are listed
in the following table.

==========================================  ==================================================================  ==========
Run                                         Checks                                                              Finding
==========================================  ==================================================================  ==========
Full load                                   Eight groups with random stimulus and every SRAM reading,           S1
                                            ``bench_compare_bits_per_cycle`` and ``bench_load_cycles``,
                                            every write and read pair at the fabric pins, activity for power
One tile                                    One enabled group, no strobe or SRAM read in the others,
                                            activity for power
Idle                                        No session, activity for power
BIST                                        ``BIST_DONE``, ``BIST_FAIL_MAP`` and the cleared ``LOADED``,
                                            also on the final netlist
BIST report while running (ECO 2)           ``BIST_FAIL`` and the stuck SRAM's map bit seen while
                                            ``BIST_BUSY`` is 1, ``CLEAR`` during a BIST that follows a
                                            failing one, the union over two BISTs
Resets alone and together                   Each reset at its minimum length, alone and overlapping in both     R2, S6
                                            orders, ending in the reset state
Resets in mid-traffic                       Core reset during load and compare, ring reset during accesses      R2, R4
Resets between edges                        Each reset asserted between clock edges with a transfer offered,    S2
                                            no stream transfer from *A* + 2 on and no ring beat out after
                                            *C* + 1
Resets from a random start                  All flops random before the first reset                             R2
Resets in each cycle of a ring transfer     Each reset in each cycle of a request, its handshake and its poll,  R4, S5, S6
                                            with a core reset of minimum length during a ring write, never
                                            performed twice
Access just after a reset                   A stream beat and a ring write in each cycle around each release    S5
Stream gaps                                 Random gaps in ``s_axis_tvalid`` during the compare, no false fail  R1
Output back-pressure                        ``m_axis_tready`` held low, logs filling, ``OVERFLOW_COUNT``
Fails in two groups on one frame            Two records for one frame and slice, each with its group            R6
Back-to-back ring writes                    Writes to one tile before and after its session with ``BUSY``       R3, R4
                                            retries, signature, sticky bits and log read afterwards
Scan mode                                   The five held outputs stay at 0 while ``scan_mode`` is 1            S4
==========================================  ==================================================================  ==========

11.4 Other checks
-----------------

The project also runs a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset (R2),
and flat timing across the hierarchy at SS and FF (R8, S3). The cell counts of
the first synthesis and placement are recorded in runs/ (R7), as are the
results of the other runs, and the README lists what is not yet signed off.

12 Targets
==========

The targets of the Vihuela-DFT requirements, Implementation targets, are
listed in the following table with the check that holds it.

=================================================  ===========================================================
Target                                             Check
=================================================  ===========================================================
Setup at SS 0.63 V 100 C, hold at SS and FF,       ``signoff`` timing at both levels, flat timing across the
5% OCV, both modes                                 hierarchy
``core_clk`` 1.0 GHz with 30 ps and 8 ps           ``signoff`` sdc against the locked limits
uncertainty, and 1,100 MHz for the grade,
``ring_clk`` 100 MHz asynchronous, ``scan_clk``
100 MHz
Port budgets of 500 ps, 400 ps and 5 ns, drivers   ``signoff`` sdc and timing
and loads
Crossings and resets synchronized                  ``signoff`` clock-domain crossing check
Stimulus to frame write in at most 5 cycles        ``signoff`` goal ``bench_stim_latency_cycles`` from the tile
                                                   testbench
Frame data sampled a fixed count after the strobe  Tile and top testbenches, each write and read pair
2,048 bits compared per cycle, load in 4,096       ``signoff`` goals ``bench_compare_bits_per_cycle`` and
cycles                                             ``bench_load_cycles``
No port accepts a transfer while in reset, reset   Top testbench reset runs
lengths, access after a reset
No unknown control output after reset              Four-state simulation
Full scan, chains of at most 400 flops             Scan check in CI and scan shift simulation
At least 92% of flops gated                        Project script on the final netlists
SLVT at most 35% of instances                      Project script on the final netlists
Idle at most 15%, one tile at most 25% of full     Project power script on the final routed netlists,
load, power and IR of the three workloads          with activity from the top testbench
Static IR drop at most 3% at 1.25 times full load  ``signoff`` ir (tile 0.6%, top 1.8% at full load)
Tile 2:1 at 52%, channels at most 10 um, pin       Floorplan check in CI
sides, tiles along the south edge, macro
orientation
Signal layers (tile M6, top M7), M8 and M9 for     ``signoff`` routing layers and the floorplan check in CI
power only
Expected read bus lead (150 ps at SS, derived at   Flat timing across the hierarchy
FF)
BIST on the final netlist                          Top testbench BIST run on the final netlist
Both levels pass sign-off (DRC, LVS, antennas,     ``make signoff`` from a clean checkout
equivalence, slew, capacitance, fanout)
=================================================  ===========================================================
