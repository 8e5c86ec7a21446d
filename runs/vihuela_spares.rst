.. ------------------------------------------------------------------------
.. vihuela_spares.rst    Spare cells on release 1.1's routed levels
.. ------------------------------------------------------------------------

=========================================
Spare base: spare cells on release 1.1
=========================================

1 Stage
=======

``make spares`` added clusters of 15 spare cells (Vihuela-DFT ECO 2,
section 3) to the routed and filled databases of release 1.1, the tile from
ECO 1 (DEF b0cb24c7b13d) and the top of release 1.0 (d63f61673316), in
build/spares. Each cluster was placed on fill sites next to its grid point,
with every released cell locked, the fill under it removed and the gaps
filled again. The tie nets were routed in a scratch session with every
released wire held and spliced back, and each released net's DEF text was
then compared with the release's::

    spares: 270 spares and 18 tie nets, 0 DRC markers, 0 wiring faults, 0 antenna violations
    splice_ties: 25898 released nets as released, 18 tie nets routed
    spares: 915 cells in 61 clusters, 573 fill cells removed, 0 spares moved by the legalizer
    splice_ties: 43694 released nets as released, 61 tie nets routed with 279.7 um on M2, 83.7 um on M3, 9.1 um on M4

The spare tile's DEF is 4c362218a3e4 and the spare top's 296aa4ea177a.

2 Spare report
==============

The spare report (``make spares-report``) gave the following figures, with
reach counted from every logic cell's centre to the nearest cluster's centre
as a Manhattan distance.

=======================  ===================  ===================
Figure                   Tile                 Top
=======================  ===================  ===================
Clusters, grid           18, 6 by 3           61, 4 rows
Spare cells              270                  915
Share of logic cells     1.08% of 25,081      2.54% of 36,049
Worst reach (limit)      24.7 um (25 um)      49.1 um (50 um)
Spare cell area          28.34 um2            96.05 um2
Leakage at SS, TT        356 nW, 28.6 nW      1,208 nW, 96.9 nW
Fill cells removed       236                  573
=======================  ===================  ===================

The top's share lies above the 1 to 2% first planned. Its logic spans the
band above the tiles, east of each SRAM and in the north strip, the channels
between the tiles and the south port strip, and the 50 um reach over all of
them took 61 clusters, so the plan bounds the top's share at 3% (design
review, case P2). The report first ran with the 2% bound and failed on it::

    FAIL spare share 2.54% is outside 1.0% to 2.0%

The leakage is each cell's Liberty leakage in its tied state. The report fails on an incomplete
cluster, a cell beyond the reach, a share outside its bounds, a layout
without spares and a missing leakage figure, which its tests show on small
cases.

3 Sign-off and timing
=====================

The tile's whole run of signoff/vihuela_tile_spares.toml gave **SIGNOFF
PASS** (28 passed), with its frozen table against release 1.1's DEF::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    figures: ... setup_slack_ns=0.19338 hold_slack_ns=0.003671 ...

The top's whole run of signoff/vihuela_spares.toml, on the spare tile's
views, GDS and report, gave **SIGNOFF PASS** (30 passed)::

    SIGNOFF PASS vihuela_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=134.24 period_ns=1 setup_slack_ns=0.049325 hold_slack_ns=0.003634 ...

Sign-off counts 252 added cells in the tile and 854 at the top: the TIEHI
cells, 18 and 61, drive no net, since every spare input is tied low, and the
command leaves cells on no net out of its count. Its goal on ``cells_added``
is therefore the spare count less the TIEHI cells.

The following table compares the spare base with release 1.1. The release
figures are those of run vihuela_release_1_1 and the router's final reports,
and the spare base's those of this run.

==================================  ==================  ==================
Figure                              Release 1.1         Spare base
==================================  ==================  ==================
Tile setup, hold (sign-off)         +193.4, +4.8 ps     +193.4, +3.7 ps
Tile instances                      26,161              26,431
Tile utilization (sign-off)         60.16%              60.50%
Tile full-load power, leakage (TT)  7.128 mW, 5.44 uW   7.128 mW, 5.46 uW
Tile worst drop                     0.316%              0.316%
Top setup, hold (router, SS/FF)     +51.4, +0.5 ps      +51.4, +0.5 ps
Top setup, hold (sign-off)          +49.3, +3.6 ps      +49.3, +3.6 ps
Top full-load power (TT)            134.2 mW            134.2 mW
Top worst drop                      0.971%              0.971%
Top instances                       52,792              53,707
Flat func SS setup, hold            +61.9, +0.9 ps      +63.5, +2.4 ps
Flat func FF hold                   +4.7 ps             +4.9 ps
==================================  ==================  ==================

The tile's hold at SS fell from +6.0 to +3.7 ps on the path from
``scan_in[2]`` into a delay-line register, from the coupling of the spares
and their tie wires to the nets beside them, and its hold at FF stayed at
+4.8 ps. Both whole runs wrote their figures to runs/signoff.csv.

4 Not run or open
=================

The frozen tables of the spare base keep placement, pins, pin order,
outline and clock tree, and hold no layer, since the tie nets reach M4 at
the top. The stage's own comparison of every released net's DEF text with the
release's stands for the wires of the released nets.
