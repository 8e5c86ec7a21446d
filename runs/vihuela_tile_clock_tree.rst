.. ------------------------------------------------------------------------
.. vihuela_tile_clock_tree.rst    Tile clock tree settings and hold repair
.. ------------------------------------------------------------------------

===============================
Tile run: clock tree and repair
===============================

1 Setting
=========

These runs chose the settings of the tile's clock tree stage. They were made
in a scratch folder at a fail-log depth of 16, on the placed tile of commit
b7dba71 and with the stage much as commit 1cb6348 holds it, with SS and FF
loaded in one session.
The tile's clock passes the root gate at ``clk`` and then the 55 group gates,
which sit together near the middle of the tile, before it reaches the 7,563
flops.

2 Root gate and wire values
===========================

The placer had left the root gate 22 um east of the clock pin. The stage now
locks it in the row under the pin, so that the whole tree grows below it::

    cts: u_root_gate.u_icg at 60.966 59.67 um

The estimate takes the clock wires at M5's values (``set_wire_rc -clock
-layer M5``) in place of the platform's 51 ohm/um. The first tree, before
either change and without any repair, missed setup on the test enables of
the group gates and hold on the scan inputs::

    u_fail_log.g_entry[11].u_entry_gate.u_icg/SE (ICGx4_ASAP7_75t_L) 1006.74 1071.63  -64.89 (VIOLATED)
    u_fail_log.drain_data[8]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  305.89  244.11  -61.78 (VIOLATED)

The first path runs from ``scan_en`` at 550 ps, with the functional period,
into a group gate that the tree clocks 185 ps ahead of the flops. In sign-off
``scan_en`` is held at 0 in ``func`` and has 10 ns in ``shift``, so the flow
now gives the paths from a freed input ten cycles for setup. The second is a
real hold miss, which hold repair mends.

3 Skew and slew
===============

The tree was built with four settings of ``-max_skew`` and ``-max_slew`` (ps,
at SS), and the hold slacks were counted after setup repair. A skew limit of
25 ps gave the same tree as 15 ps. The trees are compared in the following
table.

==========  ==========  =======  ========  =========  ===========  =============  ==========
Skew limit  Slew limit  Buffers  Skew ps   Slew ps    Timer        Hold under 0,  WNS SS ps
                                                      spread ps    under 5 at FF
==========  ==========  =======  ========  =========  ===========  =============  ==========
15          40          552      9.6       41.2       60.5         181, 1,251     -7.2
15          60          492      15.7      60.1       73.2         221, 1,227     -6.8
40          40          464      19.2      40.9       73.4         132, 889       +8.0
40          60          326      26.3      60.5       82.1         429, 1,259     -14.6
==========  ==========  =======  ========  =========  ===========  =============  ==========

A skew of 40 ps and a slew of 40 ps left the fewest hold misses and the best
setup, and were kept. At TT the register slew is then about 29 ps, under the
limit of 60 ps.

4 Hold margin
=============

Hold repair runs at SS and FF together after setup repair. Most of the misses
are on the chains' direct paths from one flop's ``QN`` to the next ``SI`` and
on the scan inputs, where the 5% derates on about 300 ps of tree at SS count
more than the skew. The margins tried are compared in the following table.

==============================  ============  ===========  =============
Run                             Hold buffers  Area growth  Worst hold ps
==============================  ============  ===========  =============
Margin 10 ps                    3,624         +6.9%        +9.2
Margin 5 ps                     2,526         +4.7%        +6.2
Margin 5 ps, ``HB*xp67`` free   2,434         +4.5%        +6.2
==============================  ============  ===========  =============

The margin of 5 ps was kept. The hold cells gained little, so they stay
barred with the other small cells.

Not checked here: the routed timing, which the routed run records.
