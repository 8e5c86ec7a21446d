.. ------------------------------------------------------------------------
.. vihuela_tile_routed.rst    Routed tile, its views and its sign-off
.. ------------------------------------------------------------------------

=========================================
Tile run: routed tile, views and sign-off
=========================================

1 Run
=====

This is the first run of the tile from synthesis to GDS, at the fail-log
depth of 22, with ``make clean route-tile views-tile`` and then ``make`` at
4 threads (commit b06548e). The routed database is then signed off whole, in
both modes. The picture runs/vihuela_tile_routed.png shows the routed tile
without its supply nets.

2 Stages
========

Each stage is timed in sessions of its own, one corner each, with the
functional constraints as read. The placement is timed with ideal clocks,
the clock tree stage on placement estimates, the global route stage on its
routes and the final stage on extracted wires. The results are listed in the
following table.

============  ======  ======  =======  ======  =======  =========  =======  ========
Stage         WNS SS  TNS SS  Hold SS  WNS FF  Hold FF  Instances  Skew SS  Slew SS
              ps      ps      ps       ps      ps                  ps       ps
============  ======  ======  =======  ======  =======  =========  =======  ========
Placement     +219.3  0       +25.6    +333.7  +10.8    22,172     --       --
Clock tree    +180.4  0       +18.6    +304.7  +7.0     25,743     16.9     40.7
Global route  +163.2  0       +16.2    +310.2  +7.3     26,153     22.6     43.3
Final         +174.9  0       +10.3    +313.9  +5.6     26,153     19.6     39.6
============  ======  ======  =======  ======  =======  =========  =======  ========

Instances include the taps and leave out the 31,909 fillers. The tree has 560
buffers and reaches the registers after 287 to 303 ps at SS. Hold repair
added 3,162 cells after the tree and 408 on the global routes. At TT the
final stage has +276.7 ps of setup, +8.4 ps of hold and a register clock slew
of 27.9 ps. No cell is SLVT, and 0.5% are LVT.

The global route's first routes overflowed on 580 gcell edges, and three
further rounds cleared them::

    [INFO GRT-9038] Overflow of the first routes: 788 tracks on 580 gcell edges, 30 edges short of tracks.
    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    Total          1056939        292349           27.66%             0 /  0 /  0

The detailed route and the filled layout have no marker in the router's
checker.

3 Changes on the way
====================

3.1 Hold on extracted wires
---------------------------

At a depth of 16 the first routed tile missed hold at SS on the scan inputs.
On extracted wires the path read::

    28.1  286.2 v scan_in[0] (in)
    16.4  302.7 v u_fail_log.g_entry[4].entry[179]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    -4.1   slack (VIOLATED)

and on the global routes, which hold repair had seen::

    33.8  304.6 v scan_in[0] (in)
    32.0  336.7 v u_fail_log.g_entry[4].entry[179]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    15.9   slack (MET)

The estimate put the path from the pin about 20 ps slower than extraction
did. The detailed route stage now repairs setup and hold on extracted wires
at SS and FF and routes the new cells, which left +8.2 ps at SS and +4.7 ps
at FF.

3.2 Port buffers
----------------

A first sign-off of the timing and the layout failed one item::

    fail port_buffers: 607 ports meet logic with no buffer or pad between: drain_ready, expect_slice[0], ...

The placement stage now buffers every switching port, with 654 input and 397
output buffers at a depth of 16. On the final stage of that run, setup at SS
went from +167.1 ps to +184.8 ps and hold at FF from +4.7 ps to +5.4 ps.

3.3 Scan outputs
----------------

The power check's workload failed on the final netlist::

    BENCH FAIL 1314 cycles in all: scan_out not 0

The RTL ties ``scan_out`` low and the bench checks it, but the stitched
chains drove the port from the last flop. Each ``scan_out`` now passes an AND
with ``scan_en``, so that it is 0 outside shift as in the RTL.

3.4 Views
---------

The placed tile's SS view asked for a minimum pulse width of 2,398 ps high at
``clk``, because its ideal clock ran over the tree-less gated nets with slews
of over 2 ns. The views are now written from the routed database, with
extracted wires and the clocks propagated. Their figures at ``clk`` are
listed in the following table, at the lowest input slew.

======  =========  =========  ===============
Corner  High (ps)  Low (ps)   Clock tree path
======  =========  =========  ===============
SS      136        146        243 to 285 ps
TT      91         90         171 to 200 ps
FF      65         62         129 to 154 ps
======  =========  =========  ===============

4 Sign-off
==========

``signoff run signoff/vihuela_tile.toml --out build/signoff_tile`` took
10 min 39 s. Every check passed or had nothing to judge, except ``record``,
since runs/signoff.csv had no row for the tile::

    error run: runs/signoff.csv has no row for vihuela_tile: run once with --record, and commit it
    SIGNOFF FAIL vihuela_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The row was then written by a run with ``--record`` over the checks that give
the recorded figures (bench, size, placement, routing, power, slack,
constrained and exceptions), which gave the same figures::

    N/A   record       13 figures were written to runs/signoff.csv, not compared

The main figures of the whole run are listed in the following table.

============================  ================
Figure                        Value
============================  ================
Setup slack, ``func`` at SS   +193.4 ps
Hold slack, ``func`` at FF    +4.8 ps
Clock skew                    18.5 ps
Register clock slew at TT     27.1 ps
Port register spread          9.7 ps
Power                         6.15 mW
Static drop                   0.31%
Wire length                   169,425 um
Router violations             0
DRC markers judged            0
Placed cells, taps aside      25,073
Utilization                   60.2%
============================  ================

5 Times
=======

From a clean build, ``make route-tile`` took 46 s, ``make views-tile`` 14 s
and the rest of ``make`` (stage reports, floorplan check and equivalence)
7 s.

Not checked here: the tile inside the top, whose placement still holds the
outline of the 16-entry tile, so that the floorplan check fails the top's
rules on the new 133.38 x 66.69 um tile.
