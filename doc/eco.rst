.. ------------------------------------------------------------------------
.. eco.rst    ECO 1 of release 1.1, read latency at any time
.. ------------------------------------------------------------------------

=============================================
Vihuela-DFT ECO 1: read latency at any time
=============================================

1 Change
========

In release 1.0 a ``CONTROL`` write that lowers ``READ_LATENCY`` takes effect at
its edge. A word then held in the tile's delay line at a stage beyond the new
tap is never compared, and the word at the new tap is compared once against the
slot that the old tap had selected. The interface description therefore
required software to lower the field only while ``BUSY`` is 0.

ECO 1 removes that rule from software. A written ``READ_LATENCY`` that is not
lower than the current value takes effect at the write's edge, as in release
1.0. A lower value takes effect at the write's edge only when the delay line
holds no word there, and is otherwise dropped while ``SOURCE`` takes its
written value. ``CONTROL`` reads back the field as held, so software can see
whether a lower value was taken and write it again once ``BUSY`` is 0. Every
other field and every raise behave as in release 1.0. The interface
description, section 3, states the rule at the port.

The alternatives were weighed by the cells they need. Holding a lower value
until the delay line is empty needs a 2-bit pending value, a pending flag and
their clock gate, so three new scan flops. Taking it at once and draining the
words beyond the new tap would need a second compare path. Dropping it needs
no flop, only a 2-bit compare, an AND with the delay line's occupancy and a
hold multiplexer on the two ``latency_code`` flops.

2 Logic
=======

The occupancy that the rule needs is the delay line's ``occupied_next``, which
is 1 when a word will be held after the coming edge. It already feeds
``busy``. The patch gives it to ``tile_registers``, which keeps
``latency_code`` when a ``CONTROL`` write carries a lower value while the
line is occupied. The reset keeps its priority, so a write at an edge that
samples ``rst`` at 1 leaves the field at 0 as before.

Only the next-state logic of the two ``latency_code`` registers changes. No
register, port, clock gate or scan chain is added or removed, and the 9,251
flops of the tile stay on their 24 chains in the same order. The changed cone
was estimated at 8 to 16 cells before synthesis. The ECO added 8 cells and
removed none: the old next-state nets of the two registers still feed the seed
and mask registers, so none of their gates was left without a load (run
vihuela_eco1).

3 Physical method
=================

The released RTL, scripts and routed databases stay as they are, and make
still rebuilds them. The ECO starts from the routed and filled tile of release
1.0 and runs as a scripted stage with a database saved after each step.

1. The RTL patch is applied to a copy of the RTL under the build folder, and
   the copy is synthesized with the release's script and settings.
2. The registers whose next state differs are found by simulating both
   netlists on random vectors, with register outputs and ports as inputs,
   and must be the two ``latency_code`` registers. Registers are matched by
   their RTL names, since synthesis suffixes name their type. Their new cones
   are walked back from the next-state pins, and every net of a cone that
   equals a net of the routed netlist on every vector is taken from the
   routed database (the nearest of its buffered copies). Only the rest is
   copied, under new names. A gate of the old cones left driving nothing
   would be removed; in ECO 1 every such gate still had a load, so none was.
3. The fillers are removed, every 1.0 cell is locked, and the new cells are
   placed legally next to the registers that they feed. A 1.0 cell that moved
   stops the stage.
4. Global routing runs incrementally, the wires of every net whose pins
   changed are destroyed, and the detailed router routes them.
5. The fillers are placed again, and the layout is checked for DRC and
   wiring faults and timed on extracted wires at SS and FF. A hold or setup
   miss there is repaired by a further scripted step before the views.
6. The tile is extracted, streamed to GDS, and its abstract and timing views
   are written, each corner in a session of its own.

The top keeps its routed layout of release 1.0 unchanged, with the same
netlist, placement, clock tree, pins, outline and base layers. Only its GDS is
merged again with the new tile, and its views are written again. A change that
the new tile views would ask of the top is made by an ECO script of its own.

4 Tests
=======

The tile testbench gets a new run through a patch of its own, with the model
patched to predict it. It lowers and raises ``READ_LATENCY`` from each value to
each other value, with the write's edge in each cycle of a word's flight, under
random traffic with gaps, and holds every compare, fail record, compare count
and signature to the model. The run is expected to fail on the release 1.0 RTL.
A core reset and a ring reset in mid-session with a ``CONTROL`` write in
flight, and a write in the first cycle after each reset ends, are added to the
top testbench's reset run.

5 Sign-off
==========

Each level has a sign-off configuration of its own for the ECO, which includes
the locked limits of its level. The tile's sets the ECO's goals on cells
added, removed and moved and on nets rerouted, and its ``[frozen]`` table
compares the final layout with the release's: the tile keeps its ports, pins,
pin order, outline, clock tree and placement, with the fillers excepted
because they give way to the new cells.

The top is not an ECO level. Its own layout is release 1.0's, and ``make eco``
checks that the ECO top's DEF carries the release DEF's checksum (a copy with
one line added fails it). Its configuration runs every check of a whole run
with the ECO tile's GDS, abstract, Liberty views and report, and has no
``[frozen]`` table and no ECO goals, since a layout compared with itself could
show no change. Equivalence proves the ECO netlist against the patched RTL and
its synthesis. The release 1.0 configurations still run.

The project's own checks run on the ECO netlists as on the release's: scan
shift through every chain, the four-state check of the control outputs after
reset, the gated-flop and SLVT shares, the March BIST over the ring, flat
timing in both modes at SS and FF with the SRAM lead table, the power ratios,
and the power and IR reports of the idle, one-tile and full-load workloads.
