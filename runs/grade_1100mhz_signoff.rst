.. ------------------------------------------------------------------------
.. grade_1100mhz_signoff.rst    Sign-off of the 1,100 MHz grade
.. ------------------------------------------------------------------------

===================================
Sign-off of the 1,100 MHz grade
===================================

1 Runs
======

Both grade levels got a whole run of the sign-off command in the main
build, on the layouts of ``make grade`` at the flow of commit df1ccb2 (tile
DEF b0cb24c7b13d, top DEF ef53040641eb), with ``--record`` since
runs/signoff.csv held no figures of the grade. The tile's run came first,
and the top's read its report::

    SIGNOFF PASS vihuela_tile_1100mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vihuela_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The benches ran at 0.909 ns, the period that the grade's design
descriptions give. The project's checks then ran on the grade's netlists
(``make grade-project-checks`` and ``make grade-power-reports``)::

    PASS scan shift of vihuela_tile: 24 of 24 chains shift their pattern through in 804 cycles of clk (1 of 373 inverted, 23 of 386 upright)
    PASS reset of vihuela_tile from unknowns: 5 of 5 control outputs 0 and known from 4 to 204 ns
    PASS gated flops 9251 of 9251 (100.0%), at least 92%
    PASS SLVT instances 0 of 25081 (0.0%), at most 35%
    PASS scan shift of vihuela: 210 of 210 chains shift their pattern through in 804 cycles of scan_clk
    PASS reset of vihuela from unknowns: 6 of 6 control outputs 0 and known from 60 to 1060 ns
    PASS gated flops 4785 of 4853 (98.6%), at least 92%
    PASS SLVT instances 0 of 37979 (0.0%), at most 35%
    PASS BIST of vihuela, case clean: failing groups expected none, 0 problems
    PASS BIST of vihuela, case low: failing groups expected 0, 0 problems
    PASS BIST of vihuela, case high: failing groups expected 4, 0 problems

    Mode   Corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated  (ps)
    func   SS             2.1        0.0      22.1       0.0            0
    func   FF           179.3        0.0       5.6       0.0            0
    shift  SS           313.8        0.0      22.1       0.0            0
    shift  FF           887.7        0.0       5.6       0.0            0
    PASS flat timing

    Idle cells over full-load cells                     2.5%     15%
    One tile over full load, SRAMs included            21.9%     25%
    PASS power ratios

      Workload     Seq mW  Comb mW  Clock mW  SRAMs mW  Tiles mW  Total mW   VDD %   VSS %
      full           2.42     6.96      3.25     72.77     62.66    148.05   0.804   1.065
      one_tile       1.15     4.28      2.19     50.06     62.66    120.34   0.800   0.838
      idle           0.05     0.02      1.77      4.23      0.08      6.14   0.344   0.328

      Rail    Tile %   Top %   Sum %  Scaled %  Budget %
      VDD      0.327   0.804   1.131     1.414      3.00
      VSS      0.347   1.065   1.412     1.765      3.00
    PASS power reports

The reset and BIST benches ran the netlists with ``core_clk`` at 0.909 ns,
the power runs with the bench at 0.909 ns and the SRAM model scaled to
1,100 MHz (8.8 mW reading).

2 Before and after
==================

The main figures of release 1.1 at 1.0 GHz (run vihuela_release_1_1) and of
the grade at 1,100 MHz are listed in the following table.

============================================  =====================  =====================
Figure                                        Release 1.1, 1.0 GHz   Grade, 1,100 MHz
============================================  =====================  =====================
Setup, SS: tile, top, flat                    +193.4, +49.3, +61.9   +102.4, +13.0, +2.1
Hold: tile FF, top FF, flat SS and FF         +4.8, +3.6, +0.9/+4.7  +4.8, +9.9, +22.1/+5.6
Hold cells of the top                         3,478                  5,416
Instances: top, tile, block                   52,792; 26,161;        54,722; 26,161;
                                              262,080                264,010
Top register clocks at SS, and skew           659 to 703, 44.6       618 to 676, 58.1
Top register clocks at FF, and skew           366 to 396, 30.7       352 to 396, 43.7
Tile clocks at SS, and skew                   295 to 314, 19.6       295 to 314, 19.6
Full-load power, TT: top, tile                134.2 mW, 7.13 mW      148.1 mW, 7.83 mW
Idle and one-tile ratios                      2.3%, 22.0%            2.5%, 21.9%
Worst drop, top VDD and VSS                   0.734%, 0.971%         0.804%, 1.065%
Hierarchy at 1.25 times full load             1.29%, 1.61%           1.41%, 1.77%
SRAM clock lead, SS and FF                    at most -2 and 17.8    at most 50.5 and 32.3
============================================  =====================  =====================

Slacks and clock figures are in ps. The clock figures are the router's
reports of the final stage, and the rest come from sign-off and the
project's checks.

3 Hand-off
==========

``make grade-handoff`` then collected the grade's views in
build/handoff/grade_1100mhz, from the working tree of commit 6c9e1dd with the
fix that commit f7592a8 then added, which the manifest names as 6c9e1dd.
OpenSTA read both levels' views and constraints of both modes with no
message, and on sign-off's own wires it gives sign-off's slacks within
2 ps::

    PASS tile func SS, wires build/signoff_tile_1100mhz_whole/parasitics/SS.spef: read without a message, setup +102.38 ps, hold +4.59 ps
    PASS top func SS, wires build/grade_1100mhz/vihuela/views/vihuela_SS.spef: read without a message, setup +11.95 ps, hold +19.75 ps
    PASS top func SS, wires build/signoff_top_1100mhz_whole/parasitics/SS.spef: read without a message, setup +13.89 ps, hold +21.03 ps
    PASS top func FF, wires build/signoff_top_1100mhz_whole/parasitics/FF.spef: read without a message, setup +192.21 ps, hold +8.70 ps
    scan chains of vihuela: 210 chains, 78803 flops, longest 386, 25 inverted

A first run of the hand-off merged the grade top's GDS again, after the
whole run, with release 1.0's tile GDS, because its sub-make did not name
the grade tile's. The hand-off now never merges the top's GDS, and the GDS
was merged again by ``make grade-top`` with the grade tile's GDS. Two such
merges are equal in every record but the time stamps of the library and its
cells, so the GDS that sign-off judged (sha256 98801bdf9e88) and the one in
the hand-off (1ba95853e9b6) differ only in their time stamps. Sign-off's
DRC and LVS then ran on the second (``--only drc,lvs``) and passed::

    PASS  lvs          7 of 7 items passed, 532 s
    PASS  drc          3 of 3 items passed, 2516 s

4 Not run
=========

These runs were made in the main build. The release run of 1.2 (run
vihuela_release_1_2) later repeated them from a clean checkout with the same
figures. Sign-off's DRC judged a sample of the top's windows, as in every
run.
