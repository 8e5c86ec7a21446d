.. ------------------------------------------------------------------------
.. vihuela_top_scan.rst    The top's own scan chains through placement
.. ------------------------------------------------------------------------

========================================
Scan chains of the top through placement
========================================

1 Run
=====

The top ``vihuela`` was taken from synthesis through detailed placement with
its own flops in scan chains, by ``make synth-top floorplan-top scan-top
gpl-top stitch-top place-top`` at 4 threads. The tile's views were those of
its routed database at the time of the run, and the SRAM has a typical view
only, so every timing figure is an estimate with ideal clocks and placement
parasitics at SS. The stages took 2.8 s (synthesis), 4.1 s (floorplan and
grid), 0.2 s (scan swap), 8.9 s (global placement), 0.6 s (stitch) and
13.0 s (placement).

2 Scan swap and chains
======================

Synthesis gives 4,853 flops. The swap after the floorplan turns 4,795 of them
into ``SDFH`` flops and leaves the 58 kit flops of the 29 synchronizers
plain: three in each of the nine ring nodes and one in each reset
synchronizer. The timer's clock at each scan flop puts 4,228 of them on
``core_clk`` and 567 on ``ring_clk``.

After the first global placement the flops of each domain are cut into
wedges around the scan pins in the middle of the north edge, and each chain
runs out along one half of its wedge and back along the other. Each chain
ends in an ``AND2x2`` with ``scan_en`` beside its last flop, so that
``scan_out`` stays 0 outside shift as in the RTL. The chains are listed in
the following table. Each ``SDFH`` inverts, so a chain of odd length returns
its input inverted.

=================  ==========  =====================  ==========
Scan bits          Clock       Flops                  Polarity
=================  ==========  =====================  ==========
192 to 206         core_clk    265 each               Inverted
207                core_clk    253                    Inverted
208                ring_clk    284                    Upright
209                ring_clk    283                    Inverted
=================  ==========  =====================  ==========

A trace of the placed database from each ``scan_in`` port through ``SI``
and ``QN`` pins, repair buffers and the output gate reached the matching
``scan_out`` port over the same counts, 4,795 flops in all. No synchronizer
flop feeds a chain or a scan port. The tile chains, bits 0 to 191, stay
wired to the tiles.

3 Placement
===========

The placement of the scan flow is compared in the following table with the
same netlist placed without the swap and the stitch, and with the scan flow
keeping ``scan_en`` at 0 during repair. The last two started from the same
stitched database.

====================================  ============  ===============  ============
Figure                                No scan       Scan, scan_en    Scan
                                                    held at 0
====================================  ============  ===============  ============
Worst setup slack, ``func``           +67.5 ps      +86.2 ps         +71.0 ps
Total negative slack, ``func``        0 ps          0 ps             0 ps
Worst hold slack                      +4.6 ps       +18.8 ps         +15.7 ps
Worst setup slack, ``scan_clk``       +4,509.4 ps   +959.5 ps        +421.5 ps
Slew faults in ``shift``              0             81               0
Instances, taps included              54,485        55,333           55,249
Buffers                               20,921        21,773           21,703
Cell area, taps included              4,875.2 um2   5,669.7 um2      5,196.9 um2
Buffers on the ``scan_en`` tree       95            451              669
Levels of the ``scan_en`` tree        28            28               30
Global placement overflow             0.0989        0.0996           0.0998
====================================  ============  ===============  ============

The worst ``func`` path of the scan flow runs from ``scan_in[206]`` to the
first flop of its chain, ``u_broadcast.branch[5].word[28]``, through eight
repeaters, since no flop of that wedge lies near the pins. The worst hold
path, +15.7 ps, also starts at a ``scan_in`` port. In ``shift`` the worst
path runs from ``scan_en`` through the gate of chain 207 to its
``scan_out``, which leaves the tree and the gate 2 ns between the two 4 ns
budgets. The last ``SE`` pin sees ``scan_en`` 5,744 ps after the edge, 1.7 ns
after its input delay.

4 Fix during the run
====================

The functional constraints hold ``scan_en`` at 0, so its net had no slew
while repair ran and its tree was built for load alone. Timed in ``shift``,
81 pins of that tree broke the 320 ps slew limit, the worst of them at the
output gates::

    scan_out_gate_206/B                   320.00  903.09 -583.09 (VIOLATED)

The placement stage now frees ``scan_en`` before repair. It has no input
delay in ``func``, so its paths stay untimed there, and repair sizes its tree
for slew::

    scan_en tree: 669 buffers, 30 levels, largest fanout 20, 4941 of 4941 SE pins

5 Gates
=======

``make ci-gates-tile`` (3.3 s) passed on the tile's stages. ``make -k
ci-gates-top`` (1.6 s) passed every check on the floorplan, the stitched
global placement and the legal placement but one: in both modes the 192
``scan_out`` ports of the tile chains are unconstrained endpoints, because the
tile's current views give its ``scan_out`` pins no timing arc::

    FAIL  placed.odb shift endpoints: unconstrained endpoints 192, timed by set_max_delay alone 2

The two reset synchronizers' first stages are counted as timed by their
``set_max_delay``. An earlier version gated the top's global placement before
the stitch and failed it with 4,795 unconstrained endpoints, one for each
floating ``SI`` pin, so the gate now takes the stitched stage. Each gate was
seen to fail once on the committed bad cases, as the following table shows.

======================  =====================================  =====================================
Gate                    Case                                   Reported
======================  =====================================  =====================================
Queries                 A misspelled port, an empty filter     ``get_ports flag_output``, the filter
Endpoints               An output without a delay              ``flag_out``
Macros                  One SRAM off grid and out of the       Outside the core, off the site grid,
                        core, the other over it                overlap, and check_placement
Supplies                An inverter's VDD pin on no net        ``u_invert/VDD is on no net``
======================  =====================================  =====================================

6 Sign-off
==========

``signoff run signoff/vihuela.toml --early build/vihuela/placed.def --out
build/signoff_top_early`` gave SIGNOFF PARTIAL, with lock, placement (taps),
exceptions (3 items), constrained (19) and sdc (24) passing in both modes,
over 43,323 timed endpoints against 29,605 before the chains. It noted that
the same 192 ``scan_out`` ports have no driver yet, which only an early run
allows. A copy of the configuration with ``files.def`` at the placed DEF
passed structure (6 items), which had failed on the 36 unstitched scan bits.
Its crossings check passed the top's own synchronizers but failed on 192
unlisted crossings from the tiles' ``scan_out`` pins, which the views leave
unclocked. It holds ``scan_in`` at 0 and so does not search the chains.

7 Not checked
=============

The chains were not shifted in simulation, and no test pattern was run.
Hold was read with ideal clocks at SS only. A trial of the clock tree stage
on this placement (``make cts-top``) ended at +5.9 ps of setup and +15.6 ps
of hold slack, but only after 4,132 hold buffers at 2,034 endpoints. The
earlier trial without chains, on the tile's placed views, took 3,302, so the
shift paths between neighbouring flops need a look at that stage. The
``scan_en`` tree is deep (30 levels) and unbalanced. The 10 ns shift period
covers it, but its 421.5 ps margin through the output gates will shrink with
the clock tree and routing. Nothing was routed.
