.. ------------------------------------------------------------------------
.. vihuela_top_routed.rst    Routed top level, its views and its sign-off
.. ------------------------------------------------------------------------

==========================================
Top run: floorplan, clock tree and routing
==========================================

1 Run
=====

This is the first run of the top ``vihuela`` from its placement to GDS, on
the tile's views from its routed database at the fail-log depth of 22. The
top was placed again from its floorplan and taken through ``make -o
build/vihuela_tile/views/vihuela_tile.lef cts-top groute-top route-top
views-top`` at 4 threads. The ``-o`` keeps make from rebuilding the tile,
whose own sign-off read its build at the time. A first layout (commit
9cf57bc) was signed off whole, and the flow was then mended for what that
run found. The figures below are those of the final layout (commit
787880f) unless a section says otherwise. Its stages took 28 s (clock
tree), 22 s (global route), 30 s (detailed route and repair), 4 s (fill
and checks), 12 s (GDS) and 25 s (views), about 2 min in all. The pictures
runs/vihuela_placed.png and runs/vihuela_routed.png show the placed and the
routed top, the latter without its supply nets.

2 Floorplan
===========

The tile grew to 133.38 x 66.69 um, and the floorplan script took the new
outline from the tile's LEF. The plan is the same as before, as the
following table shows.

===========================  ==========================  ==========================
Figure                       Tile of 122.04 x 61.02 um   Tile of 133.38 x 66.69 um
===========================  ==========================  ==========================
Die                          1,043.928 x 162.000 um      1,133.892 x 168.480 um
Tile pitch and channel       130.464 and 8.424 um        141.696 and 8.316 um
Tile row, SRAM band          y = 4.32 and 66.96 um       y = 4.32 and 73.44 um
North strip                  11.04 um                    11.04 um
Supply bumps                 44 VDD and 44 VSS           48 VDD and 48 VSS
===========================  ==========================  ==========================

The bumps of signoff/vihuela.power.toml were generated again from the placed
grid, 24 columns by 4 rows at 48 um, with 288 feed points on the M9 straps
of each supply. The placement itself gave +71.0 ps of setup and +15.7 ps of
hold at SS with ideal clocks, on 55,249 instances, as in the scan run.

3 Clock tree
============

The tree builder balances the tiles by the clock tree paths of their views,
243 to 285 ps at SS, and so aims at the tiles' registers. The SRAM clock
pins are taken off before the tree is built and hang on their clock gates'
outputs afterwards. The port budgets are then read again against the tree,
and setup is repaired at SS and hold at SS and FF, in one session with both
corners. Nine buffers after the ring clock mux bring the ring tree, which
came 211 ps ahead of the core tree, to within 11 ps of it (section 5.3).

The lead of each SRAM clock over its tile's latest expected register (the
tile's clock pin plus the view's longest clock tree path, both late) is
listed for the final stage in the following table. A negative lead is a
lag, which costs hold nothing.

=====  ========================  ========================
Group  Lead at SS (limit 150)    Lead at FF (limit 101)
=====  ========================  ========================
0      -104.9 ps                 -39.1 ps
1      -71.6 ps                  -27.0 ps
2      -88.9 ps                  -39.8 ps
3      -81.8 ps                  -40.1 ps
4      -72.6 ps                  -28.1 ps
5      -89.2 ps                  -28.5 ps
6      -90.4 ps                  -36.8 ps
7      -106.6 ps                 -48.3 ps
=====  ========================  ========================

The worst hold slack at the tiles' ``expect_slice`` pins is +225.3 ps at SS
and +186.4 ps at FF. The register clock slew at TT is at most 49.9 ps, at
the clock pin of SRAM 4, against the limit of 60 ps.

4 Stages
========

Each stage is timed in sessions of its own, one corner each, with the
functional constraints as read. The clock tree stage is timed on placement
estimates, the global route stage on its routes and the final stage on
extracted wires. Skew is that of the top's own ``core_clk`` registers at SS,
macros and clock gates aside. The results are listed in the following table.

============  ======  ======  =======  ======  =======  =========  =======  ========
Stage         WNS SS  TNS SS  Hold SS  WNS FF  Hold FF  Instances  Skew SS  Cell
              ps      ps      ps       ps      ps                  ps       um2
============  ======  ======  =======  ======  =======  =========  =======  ========
Clock tree    -1.9    -12.3   +16.2    +214.8  +6.4     57,610     27.0     5,160.0
Global route  +2.5    0       +28.1    +217.3  +9.4     65,848     60.3     5,789.8
Final         +20.5   0       +35.8    +217.0  +10.3    68,572     54.3     5,986.1
============  ======  ======  =======  ======  =======  =========  =======  ========

Instances include the taps and leave out the 328,748 fillers. At TT the
final stage has +142.2 ps of setup and +22.0 ps of hold. Hold repair added
5,700 cells after the tree, 9,284 at global route and 2,719 on extracted
wires. Most of them sit on the 2,048 frame read bits in the south port
strip, because the tree clocks the tiles' registers after the mean of the
top's own registers, by about 50 ps at SS and 35 ps at FF by the views'
longest tree paths.

The global route's first routes overflowed widely, and the rounds that
followed cleared every edge that was short of tracks::

    [INFO GRT-9038] Overflow of the first routes: 133630 tracks on 46819 gcell edges, 23075 edges short of tracks.
    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
    Total         16435332       1620627            9.86%             3 /  0 / 21

The tightest gcells lie where each SRAM's read bus turns down into its
tile's north edge beside the SRAM's pin edge, at (743.3, 70.7) um for
group 5, with 99% of what detailed routing can fill. After the repairs'
incremental routes 228 edges exceeded the adjusted capacity of 0.25, all
with free tracks. The detailed route ended with no marker, and the filled
layout passed the router's checker and the wiring check::

    route: 0 markers, 68572 instances
    [INFO DRT-9903] check_drc: 0 violations.
    [INFO DRT-9905] check_wiring: 0 faults.

5 Changes on the way
====================

5.1 Crosstalk buffers
---------------------

The first global route stage inserted 13,698 buffers on 12,072 nets in
repair, most of them on nets to the tiles' and SRAMs' pins, which the
router's repair buffers against crosstalk by default. No sign-off limit
asks for that. Its hold repair then added 12,398 buffers at 1,687
endpoints. The crosstalk cures are now off, and hold repair takes the kit's
delay cells (``HB1xp67`` to ``HB4xp67``), which give the delay of several
buffers each. The hold margin went from 10 to 5 ps at the same time. The
two runs are compared in the following table, at global route.

=========================================  ==========  ==========
Figure                                     Before      After
=========================================  ==========  ==========
Buffers of repair_design                   13,698      14
Hold cells in the stage                    12,932      10,686
WNS at SS                                  -95.0 ps    +7.7 ps
TNS at SS                                  -2,349 ps   0
Instances                                  84,287      66,342
Edges over the adjusted capacity at end    1,041       168
=========================================  ==========  ==========

5.2 Router marker at an SRAM
----------------------------

The detailed route then left one marker that no further pass cleared::

    violation type: Corner Spacing
        srcs: net:_09818_
        bbox = (464.5630, 119.9790) - (464.5800, 119.9860) on Layer M1

It lay on the input pin of an ``HB4xp67`` hold cell among the write data
muxes beside SRAM 3's pin edge, where the delay cells stood side by side.
The delay cells are now legalized a site apart from their neighbours, and
the first layout routed with no marker (68,074 instances before, 67,420
after).

5.3 After the whole sign-off
----------------------------

The whole sign-off of the first layout (section 6) failed hold in shift at
every corner. In shift ``scan_clk`` drives both clock roots, so the ring
nodes' crossings, false for hold in ``func``, became paths of one clock
between a ring tree 180 ps ahead and the core tree::

    fail hold/shift/SS: -0.22604 ns (at least 0), group[4].u_node.request$_DFFE_PP_/QN to group[4].u_node.u_request_sync.u_first/D; 230 of 21368 endpoints miss, by 44.19 ns in all

Of the 230 endpoints at SS, 216 were these crossings and 14 were ``SE`` pins
of the loader reached from ``scan_en``, which the flow left untimed. Its
deck also found one marker under an M1 wire that the router had laid across
a cell::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (609.31, 85.72) in vihuela; stock blocks have none

Three changes followed, each judged by sign-off's slack check on the new
layout. The detailed route now lays no signal wire on M1, which serves the
pins alone. Once the tree stands, the flow's stages time hold between
``ring_clk`` and ``core_clk``. That left +19.6 ps of setup at SS, but
sign-off then failed the frame read inputs at FF by 3 ps, because the ring
registers moved the shift budgets' mean arrival early, and four ``scan_out``
paths by 0.6 ns, since ``scan_en`` had been given a hold budget alone and
its repair delayed the ring chains' outputs. The ring tree is now delayed
to the core tree, and ``scan_en`` is timed in the flow with a 7.5 ns input
budget over ten ``core_clk`` cycles, which leaves its paths through the
tiles the 2 ns that shift gives them, with no hold delay at its ``ring_clk``
ends or at the tiles' ``scan_en`` pins. A trial that built the tree with
the crossings' hold in view moved the core tree 110 ps earlier and ended at
-8.6 ps of setup at SS, so the tree is built on the functional constraints
alone. The layouts are compared in the following table.

===========================================  ==============  ==============
Figure                                       First layout    Final layout
===========================================  ==============  ==============
Failing slack items (sign-off)               3 of 36         0 of 36
Worst hold in shift at SS (sign-off)         -226.0 ps       met
WNS at SS, final stage                       +9.2 ps         +20.5 ps
Hold at FF, final stage                      +2.1 ps         +10.3 ps
M1 signal wire segments                      some            0
Instances                                    67,420          68,572
===========================================  ==============  ==============

6 Sign-off
==========

``signoff run -j 6 signoff/vihuela.toml --out build/signoff_top --record``
ran whole on the first layout in 50 min 36 s, with ``patience = 3``, and
ended::

    SIGNOFF FAIL vihuela (not signed off): 25 passed; failed: crossings, drc, slack, constrained; not applicable: frozen, antenna, rebuilt, faults, record

The failed checks are listed in the following table.

===============  ==================================================================
Check            Figure and cause
===============  ==================================================================
crossings        192 crossings from the tiles' ``scan_out`` pins, which the tile's
                 views leave unclocked, to the ``scan_out`` ports, in each mode
constrained      The same 192 ``scan_out`` ports are unconstrained endpoints
slack            Hold in shift, -226.0 ps at SS, -160.8 ps at TT, -126.3 ps at FF
                 (section 5.3)
drc              One ``V0.M1.AUX.3`` marker at (609.31, 85.72) um (section 5.3),
                 on 388 of the die's 1,938 windows
===============  ==================================================================

Levels passed on the tile's whole run of the same GDS and RTL, which the
tile's macro entry names. The run's figures were 2,048 compared bits a cycle
and 4,096 load cycles, 56.7 mW, 5,363.3 um2 of cells, 902,061 um of signal
wire, +19.0 ps of setup and 43,323 timed endpoints.

The final layout was then run through every layout, logic and timing check
of the sign-off command (``signoff run -j 6 signoff/vihuela.toml --only
structure,placement,crossings,equiv,grid,parasitics,electrical,slack,corners,lvs,macros,routing,power,clocks,exceptions,constrained,sdc,gatesim,ir,levels,drc
--out build/signoff_top_final --record``, commit 787880f). The function
checks (design, bench, coverage, mutants) were left out, since they read only
the RTL and benches, which the landing checks run. It took 41 min 59 s and
passed all 21 checks, among them every one that failed before::

    PASS  crossings    8 of 8 items passed, 92 s
    PASS  slack        36 of 36 items passed, 215 s
    PASS  constrained  19 of 19 items passed, 952 s
    PASS  drc          3 of 3 items passed, 2515 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL vihuela (not signed off): 21 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, size, rtl, frozen, antenna, rebuilt, goals, faults

The crossings and constrained checks pass because the tile's views now time
``scan_out`` with ``scan_en`` free, and the final layout was built on those
views. The deck again ran on 388 of the 1,938 windows, and the 293,066
markers it found lie in the 17 rules that stock blocks break too. The run
recorded its 12 figures in runs/signoff.csv, among them +1.5 ps of setup and
+7.6 ps of hold over both modes and all corners, 5,496.9 um2 of cells,
911,041 um of signal wire and 56.9 mW. The top is not signed off until a
whole run passes on this layout.

7 GDS and views
===============

build/vihuela/final.gds holds the tile's layout
(build/vihuela_tile/vihuela_tile.gds) under its own cell names and the kit's
standard cells. The kit ships no layout of ``fakeram7_256x256``, only its
LEF, Liberty and models, so the SRAM stays an empty cell and a black box to
the decks. ``make views-top`` writes the abstract LEF, a Liberty view at
each of SS, TT and FF (each in a session of its own, from the constraints
without their driving cells), the final netlist, the SPEF at SS and the
constraints as read, under build/vihuela/views.

8 Not checked
=============

The tiles' registers lag the top's, which costs the fabric paths their
margin and fills the south strip with hold cells. Clocking the tiles' pins
some 40 ps earlier would help both, and was not tried. The scan chains
were shifted in simulation on the placed top only (run
vihuela_checks_netlist), and flat timing and the power ratios (runs
vihuela_flat_timing and vihuela_power_ratios) were measured on the first
layout, not on the final one. The final layout has not had a whole
sign-off run of its own.
