.. ------------------------------------------------------------------------
.. vihuela_tile_placed.rst    First placement of the tile's RTL
.. ------------------------------------------------------------------------

===============================
First placement of the tile RTL
===============================

1 Run
=====

This is the first run of the committed tile RTL through the flow, from
synthesis to detailed placement, with ``make clean ci-tile views-tile
picture-tile`` at 4 threads. It fixes the tile's outline for the top and gives
the first counts in place of the specification's estimates.

2 Synthesis and floorplan
=========================

Synthesis keeps every register and the RTL's 56 clock gates. The floorplan
adds the growth of the scan swap and sizes the core at 52%, as the following
table shows.

==================================  ===================
Figure                              Value
==================================  ===================
Cells after synthesis               15,986
Flops, all ``DFFHQNx1``             7,563
Cell area after synthesis           3,131.6 um2
Growth of the swap to ``SDFHx1``    551.3 um2
Die                                 122.04 x 61.02 um
Core                                7,056.1 um2, 226 rows
Scan-inserted share of the core     52.2%
==================================  ===================

3 Placement
===========

The 7,563 scan flops form 24 chains, 23 of 316 flops and one of 295, all on
``clk``. Repair inserted 29 buffers for slew (the 24 scan outputs' long wires
among them) and 86 for timing, and resized 1,841 cells, 490 of them to LVT.
The results at SS, and hold at FF, all with ideal clocks, are listed in the
following table.

==================================  ===================
Figure                              Value
==================================  ===================
Worst setup slack at SS             +75.3 ps
Total negative slack at SS          0 ps
Worst hold slack at SS              +5.4 ps
Worst hold slack at FF              +1.6 ps
Instances, taps included            18,025
Cell area, taps included            3,856.1 um2
Utilization of the core             54.3%
LVT and SLVT instances              0.4% and 0%
Global placement overflow           0.0999
==================================  ===================

The worst setup path runs from ``u_fail_log.read_select[7]`` to
``u_fail_log.drain_data[26]`` through 12 cells, 5 of them logic and the rest
inverters and buffers of the select's fan-out. The worst hold path is
``scan_in[23]`` straight into the first flop of its chain, where the 10 ps
input minimum leaves 1.6 ps at FF. No RTL path is near the period.

4 Checks
========

The checks of the run are listed in the following table.

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
Floorplan check, tile and top's DEF      All rules pass
Equivalence of place.v with the RTL,     Equivalent, exit 0
``scan_en`` held at 0
Early sign-off of place.def              SIGNOFF PARTIAL: lock, placement, sdc,
                                         constrained and exceptions pass (74 s)
=======================================  ==========================================

The picture runs/vihuela_tile_placed.png shows the placed cells and the pins,
the expected slice in the west half of the north edge and the frame ports on
the south edge.

5 Times
=======

From a clean build, synthesis took 2.3 s, the floorplan 1.3 s, scan swap to
detailed placement with the SS report 11.5 s, the FF report, floorplan check
and equivalence 8.6 s, the views 9.2 s and the picture 1.7 s.

Not checked here: the clock tree and hold after it, routing, DRC, IR drop and
power.
