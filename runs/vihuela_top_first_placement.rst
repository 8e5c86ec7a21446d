.. ------------------------------------------------------------------------
.. vihuela_top_first_placement.rst    First placement of the top level
.. ------------------------------------------------------------------------

==================================
First placement of the top level
==================================

1 Run
=====

This is the first run of the top's committed RTL through synthesis,
floorplan, grid and detailed placement, with ``make synth-top floorplan-top
place-top picture-top`` at 4 threads. The tile and the SRAMs are macros. The
first pass took a stand-in abstract of the tile (planned outline, ports of the
interface description, guessed timing), and the second the tile's own views
from its placed database, as soon as ``views-tile`` had written them. Both
abstracts are 122.04 x 61.02 um, so the floorplan is the same in both.
Figures that rest on either abstract, or on the typical-only SRAM model, are
estimates. The stages took 3.5 s (synthesis), 5.6 s (floorplan and grid) and
17 s (placement).

2 Synthesis and floorplan
=========================

The top's own logic after synthesis and the floorplan that the script derived
from the tile's LEF are listed in the following table.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Cells of the top's own logic         16,740 (and 16 macros)
Flops                                4,853, all ``DFFHQNx1`` or ``x2``
Clock gates                          146 ``ICGx1``
Cell area of the own logic           2,395 um2
Die                                  1,043.928 x 162.000 um
Tile pitch and channel               130.464 um and 8.424 um
Tile row, SRAM band                  y = 4.32 um and y = 66.96 um
North strip                          11.04 um
Pins                                 4,368 south, 660 north, all on M5
===================================  ==========================================

The die is 4 um wider and 2 um taller than the planned 1,040 x 160 um,
because the tile pitch is kept on the 0.432 um grid of sites and M5 tracks,
and the tile row and the SRAM band start on the 2.16 um grid of rows and M4
tracks, which leaves 1.62 um between the tiles and the SRAMs.

3 Placement
===========

Every port got a buffer (4,988 from ``buffer_ports`` and five inserted on the
clock, scan mode and scan enable ports). The results at SS with ideal clocks,
5% OCV and the SRAM's 10% derate are listed in the following table for both
abstracts of the tile.

===================================  ===============  ===============
Figure                               Stand-in tile    Tile's views
===================================  ===============  ===============
Worst setup slack, ``core_clk``      +110.5 ps        +81.0 ps
Total negative slack                 0 ps             0 ps
Worst hold slack                     +5.2 ps          +5.2 ps
Instances, taps included             51,627           52,053
Standard cells (taps aside)          36,692           37,118
Buffers among them                   19,966           20,388
Cell area, taps included             4,703.8 um2      4,734.4 um2
Utilization (cells, taps, macros)    51.3%            51.3%
Cells over the free area             4.9%             5.0%
LVT instances                        --               10.1%
Global placement overflow            0.098            0.099
===================================  ===============  ===============

With the tile's views the worst paths leave the tiles' ``scan_out`` pins for
the ``scan_out`` ports, which are idle in ``func`` but keep the 500 ps budget
of the other ports. The worst paths of the top's own logic are listed in the
following table, with their logic cells and repeaters.

=============================================  ===============================================  =====  =========  ========
Start                                          End                                              Logic  Repeaters  Slack
=============================================  ===============================================  =====  =========  ========
``u_collector.queue[0].credits[0]``            ``group[0].u_tile/drain_ready``                  5      7          +91.9 ps
``group[7].u_tile/drain_valid``                ``u_collector.queue[7].credits[1]``              9      8          +93.3 ps
``u_loader.half[1].data[150]``                 ``group[7].u_ram.u_macro/wd_in[150]``            5      14         +96.7 ps
``group[7].tile_rst``                          ``group[7].u_tile/rst``                          3      2          +96.9 ps
``group[7].u_tile/drain_data[46]``             ``u_collector.queue[7].first_data[46]``          3      11         +103.1 ps
``u_broadcast.centre_word[62]``                ``u_broadcast.branch[7].word[62]``               4      15         +105.0 ps
``group[0].u_bist.expect_delay[1]``            ``group[0].u_checker.mismatch[7]``               9      12         +116.9 ps
=============================================  ===============================================  =====  =========  ========

Most of these cross half the die between the central logic in the north
strip and group 0 or 7, and their time goes into the repeaters. The loader's
write data and the broadcast word are registered in the centre and reach the
end groups in one cycle, and the fail collector's per-group queues and
credits sit in the centre, one cycle from the end tiles' drain pins. The
BIST checker's path fans one register out to the 256 compare bits. The
deepest logic, 18 cells in ``u_sequencer.record_count`` and 16 in
``u_broadcast.centre_frame`` (the frame address adder), still had 212 ps to
spare in the stand-in run.

4 Fixes during the run
======================

Two faults of the flow were found and mended before the figures above.

``buffer_ports`` leaves out ports under case analysis and clock inputs, so
the flow inserts those five buffers itself. ``repair_timing`` then removed the
buffer on ``scan_clk``, which is an untimed input in ``func``, and the port
check at the end of the stage counted one port without a buffer. The
inserted buffers are now set dont_touch.

===================================  ========  ========
Figure                               Before    After
===================================  ========  ========
Ports without a buffer               1         0
===================================  ========  ========

The grid first gave each SRAM a halo of 1 um, and pdngen then warned
(PDN-0257) that the M2 rail just above each SRAM had no via up over two strap
pitches, since the core's M5 straps stopped at the halo. The SRAM grid now has
no halo, and the taps' 1 um keeps the rows clear of the macro.

===================================  ========  ========
Figure                               Before    After
===================================  ========  ========
PDN-0257 warnings                    8         0
===================================  ========  ========

5 Sign-off
==========

``signoff run signoff/vihuela.toml --early build/vihuela/placed.def --out
build/signoff_top_early`` gave SIGNOFF PARTIAL on the placement with the
tile's views, with lock, placement (taps), sdc (24 items in both modes),
constrained (19 items) and exceptions (3 items) all passing. It read the
design description that verification had written but not yet committed.
Before that file existed the same run failed at once, and with the stand-in
tile (``-D tile_views=build/vihuela/standin``) and a description written for
the run it passed the same five checks. Runs of single checks on a copy of
the configuration that points ``files.def`` at the placed DEF passed
crossings (8 items), grid (7), macros (11) and placement (4). Structure
failed only on the 18 ``scan_in`` and 18 ``scan_out`` bits of the top's own
chains, which are not stitched yet.

6 Global route estimate
=======================

A global route of the placed database (M2 to M7, the platform's adjustment of
0.25, no repair after it) left 57 gcell edges over the adjusted capacity, all
with free tracks, so the placement routes. Its wires cost the setup slack
188 ps, as the following table shows.

===================================  ===============  ===============
Figure                               Placement        Global route
===================================  ===============  ===============
Worst setup slack                    +81.0 ps         -107.4 ps
Total negative slack                 0 ps             -360.8 ps
===================================  ===============  ===============

The six failing paths all cross half the die in one cycle: the stimulus word
from ``u_broadcast.centre_word`` to ``u_broadcast.branch[7].word`` and
``branch[6].word`` (worst -107.4 ps, 4 logic cells), the first frame address
bit to ``branch[0].frame`` (-20.6 ps), and tile 7's ``drain_valid`` to
``u_collector.queue[7].credits[1]`` (-42.4 ps, 9 logic cells).

7 Not checked
=============

Nothing was routed in detail, so wire length and DRC are unknown. Hold was
read with ideal clocks only, and not at FF. The top's own flops are not yet
swapped to scan flops or stitched, and the scan ports of the top's 18 chains
drive nothing. The tile's views are those of its placed database, before its
clock tree, so its insertion delay reads 0 ps.

The tile's SS view asks for a minimum pulse width of 2,398 ps high and
2,283 ps low at ``clk``, which no 1 GHz clock meets. After the trial clock
tree every tile's clock pin fails that check by about 1.9 ns, while the top's
own flops pass it. The views have to be mended before the top's pulse-width
check can pass.
