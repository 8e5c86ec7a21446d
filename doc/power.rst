.. ------------------------------------------------------------------------
.. power.rst    Power recovery of release 1.4
.. ------------------------------------------------------------------------

=================================================
Vihuela-DFT release 1.4: power recovery
=================================================

1 Change
========

Release 1.4 is release 1.3, the 1.0 GHz part with ECO 1, the spare cells and
ECO 2, with less standard-cell power at full load. Its function, ports, pins,
pin order, outlines and targets are release 1.3's. The 1,100 MHz grade keeps
release 1.2's databases.

The tile is implemented again from its RTL with ECO 1's patch and one power
patch (section 4), by the tile's own scripts with the settings of section 5,
and release 1.3's spare clusters are placed on it again. The top keeps the
routed database of release 1.3's ECO 2 top, so ECO 2's function stays as its
released metal edit, and only the top's GDS and views take the new tile.

The target is at least 10% less standard-cell power at full load at TT than
release 1.3's 69.12 mW in the power-ratio report (run vihuela_release_1_3),
so at most 62.21 mW, with the one-tile and idle standard-cell power not above
release 1.3's 17.72 mW and 1.62 mW.

2 Measurement
=============

The breakdown takes every cell's power at TT from the dumps of the power
ratios (the same windows, activity and SRAM model) and sums it by level, by
unit and by class, with the clock and data activity of every register group
(run vihuela_power_breakdown). A cell without a unit in its name takes the
unit of the registers that it feeds, or else of those that feed it. The
standard-cell power of release 1.3 at full load is listed in the following
table, in mW, the tiles summed.

======================  =====  =====  =====
Class                   Tiles  Top    Block
======================  =====  =====  =====
Clock-tree buffers      10.41  2.59   13.00
Clock gates             1.05   0.13   1.18
Flops                   28.27  2.22   30.49
Combinational logic     11.38  0.58   11.95
Repair buffers          1.39   2.70   4.09
Hold buffers            1.08   0.55   1.63
Port buffers            4.40   2.37   6.77
Spares                  0.00   0.00   0.00
Total                   57.98  11.14  69.12
======================  =====  =====  =====

The tiles take 84% of the block's cell power, and the clock network (tree
buffers and gates, 14.2 mW, with most of the flops' 27.4 mW of internal power,
which the clock pin draws) most of that. The top's clock tree takes 2.59 mW at
full load and 1.47 mW when idle. Its registers sit 659 to 703 ps into the tree
at SS, because the tree is delayed to meet the tiles' registers, but the delay
is a chain of six buffers above the tree's branches (``register_clock_delay``
cells) and takes 0.02 mW. The rest is the leaf nets and the buffers that a
tree of that size needs.

The units of a tile are listed in the following table, in mW, the eight tiles
summed.

====================  =====  ====  ====
Unit                  Full   One   Idle
====================  =====  ====  ====
decompressor          13.25  1.66  0.00
frame_writer          14.55  1.82  0.00
delay_line            11.26  1.41  0.01
readback_comparator   13.40  5.27  0.00
mask_table            0.73   0.09  0.00
signature_register    1.14   0.17  0.00
sticky_fail           0.76   0.10  0.00
fail_log              2.44   0.35  0.03
tile_registers        0.44   0.06  0.00
====================  =====  ====  ====

The five stages of the stimulus path and the delay line change their data in
every cycle at full load and are needed as they are. Several register groups
are clocked in every cycle while their data stay as they are. They are listed
in the following table, the eight tiles summed, with the clock edges and data
changes a flop in a cycle at full load.

====================================  =====  =====  =====  ======
Register group                        Flops  Clock  Data   mW
====================================  =====  =====  =====  ======
``u_comparator.raw_error``            2,048  0.98   0.000  2.85
``u_comparator.error_mask``           256    0.98   0.001  0.40
``u_sticky.sticky``                   256    0.98   0.000  0.30
``u_signature.signature``             512    0.98   0.046  0.67
``u_fail_log`` pointers and selects   336    1.00   0.002  0.44
====================================  =====  =====  =====  ======

A clock edge costs an SDFHx1 about 1.14 fJ whether its data change or not
(0.51 and 0.64 fJ on the rising and falling edge in the Liberty at TT), and
the clock tree spends about 0.73 uW on each clock pin that toggles in every
cycle (10.41 mW of tree over 14,333 such pins in the eight tiles).

The error register holds the XOR of the readback and the expected slice, which
is 0 on a passing part. Its data pins still see about 1.1 transitions a cycle
in the dumps, from the two inputs changing at different times within a
cycle, and 134 hold buffers of each tile sit on those paths (0.71 mW in the
eight tiles). The tiles' other hold buffers are on scan paths of the fail log
and the delay line, whose data stay still at full load (0.37 mW).

The tiles' clock trees are built of large buffers: each tile holds 238
``BUFx12f`` and 153 ``BUFx16f`` cells among its 560 tree cells, which take
0.85 mW a tile, 6.8 mW in all, with the leaf nets that they drive. The tree is
built to a 40 ps slew at SS, and the clock pins see 27.1 ps at TT against a
limit of 60 ps.

The tile's setup slack of 193 ps at SS leaves little to size down. Its cells
are the smallest of their function that synthesis may use, since the cells
below x1 stay out of synthesis and repair, and only 129 of its 9,269 flops
are larger than x1. The repair and port buffers that toggle at full load are
on the data buses, which the top's wires and the tile's pins need.

3 Plan
======

The fixes are listed in the following table, with the saving estimated from
the breakdown for full load in the eight tiles. Each register fix saves the
flops' clock power and most of their share of the tree, less the new gates'
own clock power.

===  ===========================================  =======  ======  ==========
Fix  Change                                       Level    Kind    Saving mW
===  ===========================================  =======  ======  ==========
W1   Error register clocked per byte only when    tile     RTL     3.0
     its next or its present value is not zero
W2   Error mask clocked only when it changes      tile     RTL     0.4
W3   Sticky bits clocked only on a new fail       tile     RTL     0.4
W4   Signature clocked only when it or the        tile     RTL     0.8
     folded error is not zero
W5   Fail log pointers and selects clocked only   tile     RTL     0.5
     when one of them changes
W6   Clock tree of the tile built of buffers no   tile     layout  1.5
     larger than ``BUFx8`` and to a 50 ps slew
W7   Hold repair may use the delay cells          tile     layout  0.4
     ``HB1xp67`` to ``HB4xp67``
===  ===========================================  =======  ======  ==========

Together they are estimated at 7.0 mW, 10.1% of 69.12 mW, so the target has
almost no margin on the estimate. The one-tile run falls by about an eighth
of the tiles' saving and the idle run hardly moves, so both ratios rise
slightly and stay within their limits.

3.1 Costs
---------

The costs of the fixes are listed in the following table.

===  ==================================================================
Fix  Cost
===  ==================================================================
W1   32 clock gates and their enables a tile (about 130 cells); the
     enable adds two levels of logic after the readback XOR, before the
     gates' clock edge, on a path with about 190 ps of setup slack at SS
W2   A 32-bit comparison and one gate
W3   An AND-OR over 32 bits in the sticky gate's enable
W4   A 64-bit OR of the signature and of the folded error in its enable
W5   One gate over the 42 flops, whose enable ORs five terms that the
     log already forms
W6   More tree levels and more insertion delay, which the top's clock
     plan must see unchanged at the tiles' registers (section 5)
W7   None in area; delay cells are slower to place at legal sites
===  ==================================================================

The new gates' enables hold the synchronized reset, as every gate in the
block does (specification, section 4.2), and scan shift opens them. The
gated share of the tile's flops stays at 100% of the functional flops. No
fix touches the stimulus path, so its five cycles stay.

4 RTL patch
===========

The patch eco/power_rtl.patch applies after ECO 1's and ECO 2's. Each gated
register loads exactly the value that it loaded before whenever its clock
runs, and its clock stops only where the load would give the value that it
holds, so every register of the block has release 1.3's value at every edge.
The locked testbenches and ECO 1's and ECO 2's bench patches therefore run on
the patched RTL unchanged.

5 Implementation
================

The tile is built by the release's own scripts in its own build folder, with
the release's floorplan, pin plan, grid and scan settings. Its outline, pins
and pin order are release 1.3's, which a ``[frozen]`` table in
signoff/vihuela_tile_power.toml shows against release 1.3's tile DEF. The
spare stage then places the same 18 clusters with the same mix and reach.

The top's clock tree is balanced to the tiles' registers at FF, with their
insertion delay taken from the tile's timing view (run
vihuela_top_hold_closure). The new tree must therefore reach the tile's
registers within a few ps of release 1.3's at FF and at SS, and the plan adds
delay at the tree's root if it comes out shorter, and takes smaller buffers
back where it comes out longer. The top's sign-off configuration
(signoff/vihuela_power.toml) holds a ``[frozen]`` table against release 1.3's
ECO 2 top DEF.

Each fix is judged on the placed and globally routed tile with the breakdown
before the routed tile is signed off.

6 Trials and result
===================

The tile routes in about a minute, so every fix was judged on the routed
tile with the breakdown (run vihuela_power_trials). The plan changed as
follows.

- W1 was dropped. Its enables take the readback XOR, whose outputs pulse
  about once a cycle, and they cost more than the gated flops saved.
- W6 is a slew of 60 ps at SS. At 75 ps the flops drew more and the tree
  came up to 25 ps later, and a tree of smaller buffers came 45 ps later.
- W7 gave hold repair 4,558 delay cells in the tile, whose port timing then
  missed the frozen top's setup by 56.3 ps, so it was not kept.
- A power recovery of all paths gave 0.09 mW for 105 ps of setup and was
  not kept.
- The new tile missed the frozen top's setup at SS by 46.1 ps on the drain
  outputs and its hold at FF by 8.7 ps on the readback, because release
  1.3's tile had been faster and had held longer there than its budgets
  ask. The implementation therefore takes tighter budgets on those ports
  (flow/power/tile_budgets.sdc), while sign-off keeps the tile's own.
- The tile's pin placer moved 1,039 pins, so the implementation keeps
  release 1.3's pins where its DEF has them, and the spare grid's first row
  is shifted by a tenth of its pitch to keep the reach within 25 um.
- The router joined vias beside M1 pins to them with short M1 wires, one of
  which broke the kit's rule on V0 under M1, so it now puts its vias inside
  the M1 pins.

The result is listed in the following table, in mW of standard cells at
TT.

===============================  =========  ======  ====
Layout                           Full load  One     Idle
===============================  =========  ======  ====
Release 1.3                      69.12      17.72   1.62
W2 to W6 (trial E)               65.37      17.14   1.62
W2 to W6 in the frozen top (V)   66.11      17.95   1.62
===============================  =========  ======  ====

The target of 62.21 mW is missed by all three kinds of fix tried, the
clock gating of still registers, the clock tree and power sizing, so it
stands in the pending list with the best figure. In trial E, 93% of the tiles'
power (50.5 of 54.2 mW) is in the decompressor, frame writer, delay line
and comparator, whose registers change their data in every cycle at full
load, with their logic, clock tree and port buffers. The five-cycle
latency, the compare rate and full scan fix the number of those
registers. Inside the frozen top the readback needs its
hold delay again, which toggles in every workload, so the one-tile power
rises 0.23 mW above release 1.3's, and it stands in the pending list too.

7 Integration
=============

Release 1.4's tile is a new layout: every mask of the tile changes, its
scan chains are stitched again, so release 1.3's scan patterns do not
apply to it, and its timing views change. The top's layout and masks are
release 1.3's apart from the tiles inside it. The function at the ports
is release 1.3's cycle for cycle, which the locked testbenches show on the
patched RTL. No proof of equivalence between release 1.3's and 1.4's tile
netlists was run.
