.. ------------------------------------------------------------------------
.. vihuela_release_1_2.rst    Release run of 1.2 from a clean checkout
.. ------------------------------------------------------------------------

=====================================================
Release 1.2: clean build, release 1.1 and the grade
=====================================================

1 Run
=====

A fresh clone of commit 2495c4f, with an empty build folder and the locked
limits beside it, ran ``make signoff`` to the end in one invocation, exit 0
after 16,523 s (4 hours 35 minutes). It rebuilt release 1.0 from RTL to GDS, applied ECO 1 and
signed off release 1.1 with its checks (115 minutes), then built the grade
from release 1.1's routed tile and the top's floorplan script at 909 ps with
its hold ECO stage (6 minutes), ran the whole sign-off of both grade levels
and the project's checks on their netlists, and ended with the hand-off of
both releases, at 4 threads and 6 jobs. Every layout was byte for byte that
of the main build (runs vihuela_release_1_1 and grade_1100mhz_top)::

    70ccda204c0c  build/vihuela_tile/final.def                release 1.0 tile
    d63f61673316  build/vihuela/final.def                     release 1.0 top
    b0cb24c7b13d  build/eco1/vihuela_tile/final.def           release 1.1 tile
    d63f61673316  build/eco1/vihuela/final.def                release 1.1 top
    b0cb24c7b13d  build/grade_1100mhz/vihuela_tile/final.def  grade tile
    ef53040641eb  build/grade_1100mhz/vihuela/final.def       grade top

All four whole runs passed. The grade's ``record`` item now passes at both
levels, since runs/signoff.csv holds the grade's figures from its first
whole runs (run grade_1100mhz_signoff). The top's runs took 65 minutes
(release 1.1) and 81 minutes (grade)::

    SIGNOFF PASS vihuela_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vihuela_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vihuela_tile_1100mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vihuela_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Sign-off figures
==================

The main sign-off figures of the grade are listed in the following table,
beside release 1.1's from the same run. They equal those of the main build.

========================================  =====================  =====================
Figure                                    Release 1.1, 1.0 GHz   Grade, 1,100 MHz
========================================  =====================  =====================
Setup slack, SS (``func``): tile, top     +193.4, +49.3 ps       +102.4, +13.0 ps
Hold slack, worst mode and corner         +4.8, +3.6 ps          +4.8, +9.9 ps
Power over the full-load window, TT       7.13, 134.2 mW (E)     7.83, 148.05 mW (E)
Timed endpoints: tile, top                47,211; 43,715         47,211; 43,719
========================================  =====================  =====================

(E) marks figures that rest on the typical-only SRAM model. Sign-off's DRC
ran on 36 of the tile's 98 windows and 388 of the top's 1,938.

3 Project checks and hand-off
=============================

The project's checks passed on both releases' netlists in the same run,
with the figures of the main build. Those of the grade were::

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

The power and IR reports of the three workloads at 1,100 MHz passed, with
the figures of the main build (E)::

      Workload     Seq mW  Comb mW  Clock mW  SRAMs mW  Tiles mW  Total mW   VDD %   VSS %
      full           2.42     6.96      3.25     72.77     62.66    148.05   0.804   1.065
      one_tile       1.15     4.28      2.19     50.06     62.66    120.34   0.800   0.838
      idle           0.05     0.02      1.77      4.23      0.08      6.14   0.344   0.328

      Rail    Tile %   Top %   Sum %  Scaled %  Budget %
      VDD      0.327   0.804   1.131     1.414      3.00
      VSS      0.347   1.065   1.412     1.765      3.00
    PASS power reports

``make handoff`` then collected release 1.1's views in build/handoff and
the grade's in build/handoff/grade_1100mhz. The grade's hand-off GDS files
are the files that its whole runs judged, with equal checksums (top
2a872cbe342b, tile e05c43d06036), since the hand-off no longer merges a
GDS. They differ from the main build's GDS files only in their time stamps.
OpenSTA read the grade's views and constraints of both modes with no
message, and on sign-off's own wires it gives sign-off's slacks within
2 ps::

    PASS tile func SS, wires build/signoff_tile_1100mhz_whole/parasitics/SS.spef: read without a message, setup +102.38 ps, hold +4.59 ps
    PASS tile func FF, wires build/signoff_tile_1100mhz_whole/parasitics/FF.spef: read without a message, setup +224.08 ps, hold +4.84 ps
    PASS top func SS, wires build/signoff_top_1100mhz_whole/parasitics/SS.spef: read without a message, setup +13.89 ps, hold +21.03 ps
    PASS top func FF, wires build/signoff_top_1100mhz_whole/parasitics/FF.spef: read without a message, setup +192.21 ps, hold +8.70 ps
    scan chains of vihuela: 210 chains, 78803 flops, longest 386, 25 inverted

On the hand-off SPEF, the router's extraction, the grade tile has 18.3 ps
less setup at SS (+84.04 ps), as release 1.1's has. The manifest names
commit 2495c4f.

4 Not run
=========

Sign-off's DRC judged a sample of each level's windows. The top
testbench's runs took 57 s together at the grade (46 s at 1.0 GHz), over
the 40 s that the sign-off command advises for its gate-level and mutant
checks. The grade top's mutant check ended 66 minutes into its run. The
testbench is locked, so its runs are as released.
