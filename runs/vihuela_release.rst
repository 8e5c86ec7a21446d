.. ------------------------------------------------------------------------
.. vihuela_release.rst    Release run of both levels from a clean checkout
.. ------------------------------------------------------------------------

==============================================
Release 1.0: clean build and whole sign-off
==============================================

1 Run
=====

Release 1.0 is commit 1448864. A fresh clone of commit 8ffb504, with an empty
build folder, ran ``make signoff``: both levels were built from RTL to GDS and
their hand-off views, and the tile's whole sign-off run passed. The top's
whole run failed on two of its 24 gate-level runs::

    FAIL  gatesim      22 of 24 items passed, 1734 s
            fail final/test=idle,seed=3: fails from seed1: BENCH FAIL sink @1500: m_axis beat changes before m_axis_tready takes it

The failure was at 1.5 ns, at the second clock edge, before the first reset
had acted. The stream sink's hold rule was on from time zero, and from some
random starts the block's output flops woke with a beat that changed at the
next edge. The synthesized netlist failed the idle run in the same way at 4
of 10 further random starts, and the RTL at 1 of 10, so the layouts were not
its cause. Commit 1448864 starts the rule off, and every run turns it on once
its first reset has acted, which is what the runs already did after each
later reset. That commit changes nothing else that the builds read, so the
top's whole run was repeated in the same checkout on the same layouts, and
the project's checks and the power reports followed there. The routed DEF of
the top was byte for byte that of the flow runs of run
vihuela_top_hold_closure (sha256 d63f61673316).

The build and the tile's run of the first ``make signoff`` took about an hour
at 4 threads and 6 jobs, and the top's repeated whole run 59 minutes, beside
the project's checks and the power reports.

2 Sign-off
==========

Both levels ended their whole run with SIGNOFF PASS::

    SIGNOFF PASS vihuela_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vihuela: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their main figures are listed in the following table.

========================================  ==========================  ==========================
Figure                                    Tile                        Top
========================================  ==========================  ==========================
Setup slack, SS (``func``)                +193.4 ps                   +49.3 ps
Hold slack, worst mode and corner         +4.8 ps                     +3.6 ps
Setup slack, SS (``shift``)               +1,293 ps                   +527.4 ps
Clock-pin slew, TT                        27.1 ps                     27.6 ps
Port register spread                      9.7 ps                      23.8 ps
Power over the full-load window, TT       7.13 mW                     134.2 mW (E)
Static drop, VDD and VSS                  0.298% and 0.316%           0.734% and 0.971% (E)
Limit of the drop                         0.6%                        1.8%
Lines and branches covered                100% and 100%               100% and 99.7%
Mutants caught (all and control)          100% and 100%               100% and 95%
Router violations, DRC                    0, 0                        0, 0
Die area (goal)                           8,895.1 um2 (8,896)         191,038.1 um2 (191,040)
Placed cells, utilization                 25,073, 60.2%               36,049, 51.7%
========================================  ==========================  ==========================

The DRC counts leave out the markers of rules that stock blocks of the kit
break too, as the sign-off command does for ASAP7. The top's deck ran on 388
of its 1,938 windows. The SRAM has a typical view only, so the paths through
it, its power and the drop near it are estimates.

3 Project checks
================

The project's own checks ran on the final netlists of both levels. Their
results are listed in the following table.

==========================================  ==========================================================
Check                                       Result
==========================================  ==========================================================
Scan shift                                  tile 24 of 24 chains, top with its tiles 210 of 210, each in 804 cycles
Control outputs after reset                 none unknown at either level (5 of 5 tile, 6 of 6 top)
Flops behind clock gates                    tile 9,251 of 9,251 (100.0%), top 4,785 of 4,853 (98.6%)
SLVT instances                              0 at either level
March BIST over the ring                    clean pass of all eight SRAMs; a stuck bit in SRAM 0 and one in SRAM 4 each fail their own group alone
Flat timing, setup at SS                    +63.9 ps (``func``), +417.4 ps (``shift``)
Flat timing, hold                           +2.9 ps at SS and +5.1 ps at FF (``func``), +10.2 and +5.3 ps (``shift``)
SRAM clock lead over the tile's registers   lags of 2.3 to 23.3 ps at SS (limit 150 ps of lead), leads of -0.7 to 17.7 ps at FF (limit 101 ps)
Idle cells over full-load cells             2.3% (limit 15%)
One tile over full load, SRAMs included     22.0% (limit 25%)
==========================================  ==========================================================

The BIST ran on the final routed netlist of the top with its eight tiles,
without timing. The clean case and the two stuck-bit cases took 3,694
core_clk cycles each (369 ring_clk cycles), of which 2,860 from the BIST
command to the read of BIST_DONE, and 2,560 cycles of SRAM accesses. What it
covers and what it leaves out is recorded in run vihuela_bist_netlist.

4 Power and IR of the three workloads
=====================================

Sign-off's power and IR steps ran on the window of each workload, each in a
folder of its own (``make power-reports``). Each SRAM is counted at the
specification's model, 8 mW reading in every cycle and 0.5 mW disabled, which
sign-off adds to the SRAM's Liberty figure (at least 2.82 mW reading), so
every SRAM figure is an estimate. The tiles count at their own full-load
figure in the full-load and one-tile reports, and at their leakage in the
idle report. The power by group and the worst drop of each rail are listed in
the following table, in mW and percent of the supply.

==========  ========  ========  ========  ========  ========  ========  ========  ========
Level       Workload  Seq       Comb      Clock     SRAMs     Tiles     Total     VDD, VSS
==========  ========  ========  ========  ========  ========  ========  ========  ========
Tile        Full      3.54      2.17      1.42      --        --        7.13      0.298,
                                                                                  0.316
Top         Full      2.21      6.00      2.68      66.31     57.02     134.23    0.734,
                                                                                  0.971
Top         One tile  1.06      3.68      1.87      45.63     57.02     109.26    0.731,
                                                                                  0.764
Top         Idle      0.04      0.01      1.50      4.23      0.08      5.86      0.528,
                                                                                  0.530
==========  ========  ========  ========  ========  ========  ========  ========  ========

The drops of both levels add up. At 1.25 times full load they come to the
figures of the following table, against the limit of 3% on each rail.

======  ========  ========  ========  ================  ========
Rail    Tile      Top       Sum       1.25 times sum    Limit
======  ========  ========  ========  ================  ========
VDD     0.298%    0.734%    1.032%    1.290%            3%
VSS     0.316%    0.971%    1.287%    1.608%            3%
======  ========  ========  ========  ================  ========

The one-tile report counts every SRAM at the reading figure and every tile at
full load, since one figure serves all eight, so it overstates that
workload. The idle report's drop (0.53% for 5.9 mW) is out of proportion to
its power against the full-load report (0.97% for 134 mW), and its cause was
not looked into. The picture runs/vihuela_ir_full.png shows the top's drop on both
rails at full load, VDD above and VSS below, on a scale from 0 (dark blue)
to 1.8% (red). The worst drops lie at the SRAMs' supply pins, which take
each SRAM's modelled 8.3 mW. The tiles and SRAMs are drawn black, since the
top's grid holds no cells there.

.. image:: vihuela_ir_full.png

5 One-tile power
================

The power ratios come from gate-level activity of both levels flat, with the
SRAMs at the model. The power of each part of the block in the one-tile
workload is listed in the following table (same layout, commit 9f9483d,
which adds the split by part to the ratios' run).

========================  ==========  ========  ========
Part                      Full        One tile  Idle
========================  ==========  ========  ========
Active tile (group 5)     7.27        7.30      0.006
Each idle tile            7.20-7.27   0.52      0.006
Top's own cells           11.13       6.77      1.57
SRAMs, modelled           63.77       11.47     4.00
Total                     132.87      29.18     5.62
========================  ==========  ========  ========

In the one-tile workload 3.6 mW of the 29.2 mW go to the seven idle tiles,
whose clocks are gated but whose stimulus inputs still switch with the
broadcast words, and 3.5 mW to the seven disabled SRAMs of the model. Holding
the broadcast registers of the idle groups still would take up to 3.6 mW off,
and the ratio from 22.0% to about 19.3%. The top's own cells, the next
largest part, carry the stream, the loader and the clock tree, which run in
every workload.

6 Not checked
=============

The flow and sign-off time the SRAM with its typical view only, and the
kit has no layout of it. Power comes from activity without cell delays, so
glitch power is left out. The scan chains were shifted without cell delays
and with no capture cycle. Sign-off gave the antenna and fault checks as not
applicable, so neither was judged.
