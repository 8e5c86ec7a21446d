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
parasitics at SS. The stages took 3.4 s (synthesis), 4.1 s (floorplan and
grid), 0.2 s (scan swap), 15.7 s (global placement), 0.9 s (stitch) and
18.1 s (placement).

2 Scan swap and chains
======================

Synthesis gives 4,853 flops. The swap after the floorplan turns 4,795 of them
into ``SDFH`` flops and leaves the 58 kit flops of the 29 synchronizers
plain: three in each of the nine ring nodes and one in each reset
synchronizer. The timer's clock at each scan flop puts 4,228 of them on
``core_clk`` and 567 on ``ring_clk``.

After the first global placement the flops of each domain are cut into
wedges around the scan pins in the middle of the north edge, and each chain
runs out along one half of its wedge and back along the other. The chains are
listed in the following table. Each ``SDFH`` inverts, so a chain of odd
length returns its input inverted.

=================  ==========  =====================  ==========
Scan bits          Clock       Flops                  Polarity
=================  ==========  =====================  ==========
192 to 206         core_clk    265 each               Inverted
207                core_clk    253                    Inverted
208                ring_clk    284                    Upright
209                ring_clk    283                    Inverted
=================  ==========  =====================  ==========

A trace of the placed database from each ``scan_in`` port through ``SI`` and
``QN`` pins and repair buffers reached the matching ``scan_out`` port over
the same counts, 4,795 flops in all. No synchronizer flop feeds a chain or a
scan port. The tile chains, bits 0 to 191, stay wired to the tiles.

3 Placement
===========

The placement of the scan flow is compared in the following table with the
same netlist placed without the swap and the stitch, and with a first run of
the scan flow that kept ``scan_en`` at 0 during repair. The last two started
from the same stitched database.

====================================  ============  ===============  ============
Figure                                No scan       Scan, scan_en    Scan
                                                    held at 0
====================================  ============  ===============  ============
Worst setup slack, ``func``           +96.5 ps      +75.6 ps         +71.7 ps
Total negative slack, ``func``        0 ps          0 ps             0 ps
Worst hold slack                      +5.5 ps       +18.9 ps         +17.4 ps
Worst setup slack, ``scan_clk``       +4,575.7 ps   +3,664.9 ps      +3,890.7 ps
Slew faults in ``shift``              0             20               0
Instances, taps included              52,311        53,014           53,079
Buffers                               20,647        21,331           21,402
Cell area, taps included              4,710.5 um2   5,155.2 um2      5,113.5 um2
Buffers on the ``scan_en`` tree       74            470              679
Levels of the ``scan_en`` tree        27            28               35
Global placement overflow             0.0992        0.0988           0.0991
====================================  ============  ===============  ============

The worst ``func`` path of the scan flow ends at
``u_broadcast.centre_frame[15]``, the frame address adder. The chains' own
paths keep more margin: +115.1 ps into ``scan_out[206]``, +121.8 ps into an
``SI`` pin, and a hold slack of +17.4 ps from ``scan_in`` into
``u_stream.beat_last``. In ``shift`` the last ``SE`` pin sees ``scan_en``
6,019 ps after the edge, 2.0 ns after its 4 ns input delay.

4 Fix during the run
====================

The functional constraints hold ``scan_en`` at 0, so its net had no slew
while repair ran and its tree was built for load alone. Timed in ``shift``,
20 pins of that tree broke the 320 ps slew limit, the worst of them an SRAM
clock gate's test enable::

    group[7].u_ram.u_ram_gate.u_icg/SE    320.00  751.73 -431.73 (VIOLATED)

The placement stage now frees ``scan_en`` before repair. It has no input
delay in ``func``, so its paths stay untimed there, and repair sizes its tree
for slew::

    scan_en tree: 679 buffers, 35 levels, largest fanout 20, 4941 of 4941 SE pins

5 Gates
=======

``make ci-gates-top`` (4.3 s) passed on the floorplan, the stitched global
placement and the legal placement in both modes, with the two reset
synchronizers' first stages counted as timed by their ``set_max_delay``.
``make ci-gates-tile`` (3.3 s) passed on the tile's stages. A first version
gated the top's global placement before the stitch and failed it with 4,795
unconstrained endpoints, one for each floating ``SI`` pin, so the gate now
takes the stitched stage. Each gate was seen to fail once on the committed
bad cases, as the following table shows.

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
over 43,721 timed endpoints against 29,605 before the chains. A copy of the
configuration with ``files.def`` at the placed DEF passed structure (6 items),
which had failed on the 36 unstitched scan bits, and crossings (8 items).
The crossing check holds ``scan_in`` at 0, so it does not search the chains.

7 Not checked
=============

The chains were not shifted in simulation, and no test pattern was run.
Hold was read with ideal clocks at SS only. A trial of the clock tree stage
on this placement (``make cts-top``) ended at +0.8 ps of setup and +17.9 ps
of hold slack, but only after 4,866 hold buffers at 2,174 endpoints. The
earlier trial without chains, on the tile's placed views, took 3,302, so the
shift paths between neighbouring flops need a look at that stage. The ``scan_en`` tree is deep (35 levels) and
unbalanced, which the 10 ns shift period covers, but a built tree would be
shorter. Nothing was routed.
