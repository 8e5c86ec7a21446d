.. ------------------------------------------------------------------------
.. vihuela_tile_bringup.rst    Tile flow bring-up on a stand-in netlist
.. ------------------------------------------------------------------------

=======================
Tile flow bring-up runs
=======================

1 Setting
=========

The flow was brought up on a scratch stand-in of the tile, written from the
interface description while the RTL was still in progress, with the same
ports, about 8,100 flops and 25 clock gates. Its paths are not the RTL's, so
only the flow's decisions below carry over. Every run is at SS with ideal
clocks, after detailed placement.

2 Timing repair and output slew
===============================

The first placement ran ``repair_design`` alone and missed setup by 158 ps on
a comparator path of the stand-in (``cmp_frame[14]`` to ``e_fail``, 12 cells),
with the OR tree of the error vector at its end::

    -157.8   slack (VIOLATED)

The placement stage now runs ``repair_timing -setup`` after ``repair_design``.
The repair then reported outputs without a slew limit, the slowest at 352 ps::

    386 output port(s) have no buffer and no limit of slew; the slowest is drain_data[6] at 351.974

Both constraint files now hold every output to 100 ps, because the top's wire
starts at the pin. The runs are compared in the following table.

==========================================  ========  ========  ========
Run                                         WNS ps    TNS ps    Hold ps
==========================================  ========  ========  ========
``repair_design`` alone                     -157.8    -605.2    4.6
with ``repair_timing``                      +73.6     0.0       4.6
with the output slew limit                  +115.2    0.0       4.6
==========================================  ========  ========  ========

3 Scan outputs and pins
=======================

The RTL ties ``scan_out`` low, and synthesis drives each bit through its own
buffer from one tie cell. The first stitch moved the ports to the last flops
but left the 24 buffers and the tie in place, driving nothing. The stitch now
removes the cone that only drove the old net.

The floorplan places the pins before any cell has a place, and they came out
packed into the west part of each edge region. The first global placement now
places the pins again on their edges once the cells have places, and places
again with timing. With the later flow the stand-in closes either way, as the
following table shows, and the repair is kept for the RTL's harder paths.

==========================================  ========  ========  =========  ======
Run, pins and ``scan_en`` as now            WNS ps    Hold ps   Instances  um2
==========================================  ========  ========  =========  ======
``repair_design`` alone                     +86.8     4.6       20,101     4,140
with ``repair_timing``                      +72.2     4.6       19,778     4,120
==========================================  ========  ========  =========  ======

Not checked here: hold after a clock tree, routing and its DRC.
