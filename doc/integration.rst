.. ------------------------------------------------------------------------
.. integration.rst    Integration notes for the SoC
.. ------------------------------------------------------------------------

=============================
Vihuela-DFT integration notes
=============================

1 Block
=======

Vihuela-DFT is delivered as one hard block, ``vihuela``, of about 1,040 x
160 um. Its south edge abuts the embedded FPGA array, with the frame pins of
column group *g* directly below tile *g*, and its north edge faces the SoC's
network and test logic. All signal pins are on these two edges. Ports,
registers and timing are given in the Vihuela-DFT interface description,
which these notes cite by section.

2 Clocks and resets
===================

The SoC supplies the clocks and resets in the following table.

================  =================================  ===============================
Port              Supply                             Minimum reset length
================  =================================  ===============================
``core_clk``      1.0 GHz
``ring_clk``      100 MHz, asynchronous to
                  ``core_clk``
``scan_clk``      100 MHz, needed only in ``shift``
``core_rst_n``    Active low, asynchronous           60 ns (6 ``ring_clk`` periods)
``ring_rst_n``    Active low, asynchronous           40 ns (4 ``ring_clk`` periods)
================  =================================  ===============================

Each reset is synchronized inside the block on assertion as well as release,
so ``core_clk`` and ``ring_clk`` must both run while either reset is low. The
core reset is counted in ring periods because the ring side of every node must
see it and withdraw an access in flight before the core logic starts again.
The two resets can be asserted and released in any order. At power-up both
must be held for at least their minimum lengths with the clocks running
(interface description, section 12).

3 Register ring master
======================

The block is configured and started over the register ring. Frames of a
header and a data beat enter on ``ring_in_data`` with ``ring_in_valid``, pass
nine nodes and leave on ``ring_out_data`` eight ``ring_clk`` cycles after they
entered, with the addressed node's status in the header (interface
description, section 8). The master must:

* start every access with a read or write request whose status is ``NEW``,
  then poll the same node until a poll answers ``DONE`` or ``DROPPED``,
* send the request again later when it returns ``BUSY``, since the node still
  holds an earlier access or an uncollected result,
* treat ``DROPPED`` as an access that changed nothing because its target was
  in reset, wait for the reset to end and program the target again, since the
  reset has cleared its registers,
* treat ``NO_RESULT`` as a node that holds no access, which follows a ring
  reset that lost the result,
* treat a frame that returns with status ``NEW`` as addressed to no node.

An accepted access ends within 8 ``ring_clk`` cycles unless a reset
intervenes. After a ring reset the first valid beat must be a header, and a
header is served from edge *D* + 2 on (interface description, section 12.2).
A ring reset loses the result of an access in flight, although the access may
still have been performed once, so the master should read the register back
where the outcome matters.

A session is run with the commands and status of the top's control registers
(interface description, sections 6 and 9). The tiles' ``CONTROL``, seed and
mask registers should be written only while the tile's ``BUSY`` is 0.

4 Fabric frame interface
========================

The fabric must follow the timing in the following table at the south pins of
each column group (interface description, sections 2.1, 2.2 and 5).

=============================  =================================================================
Item                           Obligation of the fabric
=============================  =================================================================
Write                          Sample ``fabric_wdata`` and ``fabric_waddr`` at the edge that
                               samples ``fabric_we`` at 1
Read                           Sample ``fabric_raddr`` at the edge that samples ``fabric_re`` at
                               1, and return ``fabric_rdata`` *RL* cycles later, stable across
                               the edge that samples it
Read latency *RL*              1 to 4 cycles, written by the ring master into the ``CONTROL``
                               register of each tile to match its group
Read after write               A read of a frame one cycle after its write returns the new data
Timing budget                  Up to 400 ps of the cycle in the fabric on each side, with 4 fF
                               of load on each pin
=============================  =================================================================

Each word writes its frame in one cycle and reads the same frame in the next,
so the fabric must forward a frame written at one edge to a read sampled at
the following edge. The strobes are 0 while no word is in flight, from edge
*A* + 4 of a core reset on (interface description, section 12.1), and while
``scan_mode`` is 1.

5 Streams
=========

The input stream source must mark beat 0 of a load or a compare with
``s_axis_tuser`` and its last beat with ``s_axis_tlast`` (beat 4,095 of a
load, beat 127 of a compare), and send exactly that many beats in the order of
the interface description, section 6. A wrong mark sets ``PROTOCOL_ERROR``,
but the beat is still used by its position. The source may pause at any time
by holding ``s_axis_tvalid`` at 0, which delays a compare without changing its
result. ``s_axis_tready`` opens only after a ``LOAD`` or ``COMPARE`` command.

The output stream carries fail records of five beats, with ``m_axis_tlast`` on
the fifth. The sink may apply back-pressure, but the compare does not wait for
it. A tile whose fail log is full counts further fails in its
``OVERFLOW_COUNT`` instead of logging them, so the sink should take records as
they come to keep every one.

Both streams are timed with 500 ps of the cycle outside the block and 10 fF of
load on each pin.

6 Scan
======

The block has 210 scan chains on ``scan_in[209:0]`` and ``scan_out[209:0]``,
which are mapped to the tiles and the top in the interface description,
section 5. A chain holds at most 400 flops, so a load takes at most 400 shift
cycles (4 us).
``scan_mode`` is static. It must be held at 1 for the whole of a scan test and
at 0 in functional operation. ``scan_en`` and the chains are timed with 4 ns of
the 10 ns ``scan_clk`` period outside the block. While ``scan_mode`` is 1 the
block holds its resets inactive and keeps ``fabric_we``, ``fabric_re``,
``m_axis_tvalid``, ``s_axis_tready`` and ``ring_out_valid`` at 0, so the
fabric and the SoC see no transfer.

7 Power supply
==============

The block takes VDD and VSS from a bump array at 48 um pitch over its whole
area, with VDD and VSS in a checkerboard on M9. M8 and M9 carry power only,
and the SoC must not route signals over the block on them. The block is
designed for a static drop of at most 3% of the supply at 1.25 times full-load
power, from the bumps to the cells. Any drop in the package and bumps is
outside that budget.

8 Hand-off views
================

``make handoff`` builds both levels and writes the views in the following
table to ``build/handoff/vihuela/``. The tile's views, named
``vihuela_tile``, go to ``build/handoff/vihuela_tile/`` with the same content
for the tile alone. Each folder holds a ``manifest.txt`` with the commit and
the SHA-256 of every file.

===========  ===============================  ================================================
View         File                             Content
===========  ===============================  ================================================
GDS          ``vihuela.gds``                  Layout with the eight tiles merged in. The SRAMs
                                              stay empty cells, since the kit ships no layout
                                              of them.
LEF          ``vihuela.lef``                  Outline, pins, blockages and supply pins
Liberty      ``vihuela_SS.lib``,              Timing model of the block's ports at SS, TT and
             ``vihuela_TT.lib``,              FF, each written in a session of its own
             ``vihuela_FF.lib``
Netlist      ``vihuela.v``                    Routed netlist of the top, with the tiles and
                                              SRAMs as instances
SPEF         ``vihuela.spef``                 Extracted parasitics of the top's own nets
SDC          ``vihuela.func.sdc``,            Constraints of the ``func`` and ``shift`` modes
             ``vihuela.shift.sdc``
===========  ===============================  ================================================

9 Status
========

Both levels have passed their whole sign-off runs. The README gives the
status, the runs behind it and the weaknesses that remain.
