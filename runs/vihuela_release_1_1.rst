.. ------------------------------------------------------------------------
.. vihuela_release_1_1.rst    Release run of 1.1 from a clean checkout
.. ------------------------------------------------------------------------

=================================================
Release 1.1: clean build, ECO 1 and sign-off
=================================================

1 Run
=====

A fresh clone of commit 6fffa05, with an empty build folder and the locked
limits beside it, ran ``make signoff`` to the end in one invocation. It
rebuilt release 1.0 from RTL to GDS, applied ECO 1, ran the whole sign-off of
both ECO levels, the project's checks on the ECO netlists and the hand-off,
in 139 minutes (8,357 s) at 4 threads and 6 jobs. The layouts were byte for
byte those of the main build (run vihuela_eco1)::

    70ccda204c0c  build/vihuela_tile/final.def        release 1.0 tile
    d63f61673316  build/vihuela/final.def             release 1.0 top
    b0cb24c7b13d  build/eco1/vihuela_tile/final.def   ECO tile
    d63f61673316  build/eco1/vihuela/final.def        ECO top

Both whole runs passed. The top's configuration has no ``[frozen]`` table
and no ECO goals, because its layout is release 1.0's, which make's start
check proves by the DEF's checksum, and the ECO's frozen items and goals are
judged on the tile. The top's run took 71 minutes at 6 jobs::

    SIGNOFF PASS vihuela_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vihuela_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier release run of commit 4d184cf carried a ``[frozen]`` table at the
top, whose start was the final layout itself. The command refuses such a
table, since a file compared with itself cannot show a change, and that
run's top ended on ``frozen`` and the four goals that it measures. Those
items were wrongly listed in signoff/pending as faults of the command, and
commit 6fffa05 removes them with the table.

2 Sign-off figures
==================

The main figures of both ECO levels are listed in the following table.

========================================  ==========================  ==========================
Figure                                    Tile (ECO)                  Top (ECO)
========================================  ==========================  ==========================
Setup slack, SS (``func``)                +193.4 ps                   +49.3 ps
Hold slack, worst mode and corner         +4.8 ps                     +3.6 ps
Clock-pin slew, TT                        27.1 ps                     27.6 ps
Port register spread                      9.7 ps                      23.8 ps
Power over the full-load window, TT       7.13 mW                     134.2 mW (E)
Static drop, worst rail                   0.316%                      0.971% (E)
Lines and branches covered                100% and 100%               100% and 99.7%
Mutants caught (all and control)          100% and 100%               100% and 100%
Cells added, removed, moved               8, 0, 0                     DEF equal to release 1.0's
Nets rerouted                             26                          DEF equal to release 1.0's
========================================  ==========================  ==========================

(E) marks figures that rest on the typical-only SRAM model. Sign-off's DRC
ran on 388 of the top's 1,938 windows.

3 Project checks and hand-off
=============================

``make eco-checks`` passed on the ECO netlists within the same ``make
signoff``, with the same figures as in the main build (run vihuela_eco1)::

    PASS scan shift of vihuela_tile: 24 of 24 chains shift their pattern through in 804 cycles of clk
    PASS reset of vihuela_tile from unknowns: 5 of 5 control outputs 0 and known from 4 to 204 ns
    PASS gated flops 9251 of 9251 (100.0%), at least 92%
    PASS scan shift of vihuela: 210 of 210 chains shift their pattern through in 804 cycles of scan_clk
    PASS reset of vihuela from unknowns: 6 of 6 control outputs 0 and known from 60 to 1060 ns
    PASS gated flops 4785 of 4853 (98.6%), at least 92%
    PASS BIST of vihuela, case clean: failing groups expected none, 0 problems
    PASS BIST of vihuela, case low: failing groups expected 0, 0 problems
    PASS BIST of vihuela, case high: failing groups expected 4, 0 problems

    Mode   Corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated  (ps)
    func   SS            61.9        0.0       0.9       0.0            0
    func   FF           252.0        0.0       4.7       0.0            0
    shift  SS           418.0        0.0      10.5       0.0            0
    shift  FF           977.8        0.0       5.3       0.0            0
    PASS flat timing

    Idle cells over full-load cells                     2.3%     15%
    One tile over full load, SRAMs included            22.0%     25%
    PASS power ratios

The power and IR reports of the three workloads passed, with the figures
of release 1.0 (E)::

      Workload     Seq mW  Comb mW  Clock mW  SRAMs mW  Tiles mW  Total mW   VDD %   VSS %
      full           2.21     6.00      2.68     66.31     57.02    134.24   0.734   0.971
      one_tile       1.06     3.68      1.87     45.63     57.02    109.26   0.731   0.764
      idle           0.04     0.01      1.50      4.23      0.08      5.86   0.528   0.530

      Rail    Tile %   Top %   Sum %  Scaled %  Budget %
      VDD      0.298   0.734   1.032     1.290      3.00
      VSS      0.316   0.971   1.287     1.608      3.00
    PASS power reports



``make handoff`` then collected the release 1.1 views of both levels (the ECO
tile and the release top with it) in build/handoff. OpenSTA
read each level's hand-off netlist, SPEF and constraints of both modes with
no message, and its slacks sit beside sign-off's, first on the hand-off SPEF
and then on the wires that sign-off extracted::

    PASS tile func SS, wires build/eco1/vihuela_tile/views/vihuela_tile.spef: read without a message, setup +175.04 ps, hold +4.41 ps
    PASS tile func SS, wires build/signoff_tile_eco1_whole/parasitics/SS.spef: read without a message, setup +193.38 ps, hold +4.59 ps
    PASS top func SS, wires build/eco1/vihuela/views/vihuela_SS.spef: read without a message, setup +49.90 ps, hold +11.61 ps
    PASS top func FF, wires build/signoff_top_eco1_whole/parasitics/FF.spef: read without a message, setup +253.65 ps, hold +3.63 ps
    scan chains of vihuela_tile: 24 chains, 9251 flops, longest 386, 1 inverted
    scan chains of vihuela: 210 chains, 78803 flops, longest 386, 25 inverted

On sign-off's own wires OpenSTA gives sign-off's setup and hold within 2 ps.
The hand-off SPEF, which is the router's extraction, gives the tile 18.3 ps
less setup at SS. The manifest names commit 6fffa05.

4 Not run
=========

Sign-off's DRC judged 388 of the top's 1,938 windows. The project's checks
and the hand-off ran on the same layouts in the same invocation.
