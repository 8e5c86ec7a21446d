.. ------------------------------------------------------------------------
.. vihuela_release_1_3.rst    Release runs of 1.3 from a clean checkout
.. ------------------------------------------------------------------------

=====================================================
Release 1.3: clean build, spare base and ECO 2
=====================================================

1 First runs
============

Each release run took a fresh clone of its commit, with an empty build
folder and the locked limits beside it, and ran ``make signoff`` in one
invocation, at 4 threads.

The run of commit 52e9b64 stopped after 322 s, when the top's spare plan
read release 1.1's tile LEF, which a fresh checkout had not yet written::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/eco1/vihuela_tile/views/vihuela_tile.lef'
    make[1]: *** [flow/spares/spares.mk:131: build/spares/vihuela/plan.tcl] Error 1

Commit 7921d4c makes a missing start LEF first. Its run, with 8 sign-off
jobs, ended with exit 2 after 8,737 s (2 hours 26 minutes). It rebuilt
release 1.0 and ECO 1, built the spare base and ECO 2, and ran the whole
sign-off of the three levels. Every layout was byte for byte that of the
main build::

    70ccda204c0c  build/vihuela_tile/final.def         release 1.0 tile
    d63f61673316  build/vihuela/final.def              release 1.0 top
    b0cb24c7b13d  build/eco1/vihuela_tile/final.def    release 1.1 tile
    d63f61673316  build/eco1/vihuela/final.def         release 1.1 top
    4c362218a3e4  build/spares/vihuela_tile/final.def  spare tile, release 1.3's tile
    296aa4ea177a  build/spares/vihuela/final.def       spare top
    4751eda06918  build/eco2/vihuela/final.def         ECO 2 top, release 1.3's top

The spare tile's whole run took 16 minutes, the spare top's 61 and the ECO 2
top's 65. Both spare levels passed, and the ECO 2 top passed every check
but ``record``, since runs/signoff.csv held no figures of vihuela_eco2: its
only whole run in the main build had stopped at LVS (run vihuela_eco2)::

    SIGNOFF PASS vihuela_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vihuela_spares: 31 passed; not applicable: antenna, rebuilt, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vihuela_eco2: run once with --record, and commit it
    SIGNOFF FAIL vihuela_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

In that run the ECO 2 top's frozen check kept base_layers, ports, pins,
outline and the layers V4 to Pad against the spare base (16 of 16), LVS and
DRC passed on the GDS with the hold pad, and the goals held no cell added,
moved or removed and 22 nets rerouted. The make stopped there, before the
project's checks on the ECO 2 netlists and the hand-off.

A partial run of the checks that give the recorded figures (bench, size,
placement, routing, power, slack, constrained and exceptions) wrote the
ECO 2 top's row into runs/signoff.csv from the main build, whose ECO 2 DEF
and netlist have the release run's checksums.

2 Release run
=============

The release run of commit 872528b, with 12 sign-off jobs, ended with
exit 0 after 8,379 s (2 hours 20 minutes). Its layouts had the
checksums of the first runs above, which are the main build's. Its GDS
files differ from the main build's only in the dates of their library and
cell records: with those dates set to zero, the spare tile's GDS hashes to
4340b6cdf660 and the ECO 2 top's to 14d4a5abf5db in both builds.

The spare tile's whole run took 11 minutes, the spare top's 39 and the ECO 2
top's 40. All three passed::

    SIGNOFF PASS vihuela_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vihuela_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vihuela_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The ECO 2 top's run kept base_layers, ports, pins, outline and V4 to Pad
against the spare base, counted no cell added, moved or removed and 22 nets
rerouted, and compared its figures with the recorded row::

    PASS  frozen       16 of 16 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 774 s
    PASS  drc          3 of 3 items passed, 2337 s
            note: the deck ran on 388 of the die's 1938 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Its main figures equal the main build's: setup +13.3 ps at SS, hold
+3.6 ps at FF, 134.24 mW over the full-load window at TT (E), and a worst
drop of 0.971%. (E) marks figures that rest on the typical-only SRAM model.

3 Project checks and hand-off
=============================

The project's checks passed on the ECO 2 netlists, with the spare tile's in
each tile, with the figures of the main build (run vihuela_eco2)::

    PASS scan shift of vihuela_tile: 24 of 24 chains shift their pattern through in 804 cycles of clk (1 of 373 inverted, 23 of 386 upright)
    PASS reset of vihuela_tile from unknowns: 5 of 5 control outputs 0 and known from 4 to 204 ns
    PASS gated flops 9251 of 9269 (99.8%), at least 92%
    PASS SLVT instances 0 of 25351 (0.0%), at most 35%
    PASS scan shift of vihuela: 210 of 210 chains shift their pattern through in 804 cycles of scan_clk
    PASS reset of vihuela from unknowns: 6 of 6 control outputs 0 and known from 60 to 1060 ns
    PASS gated flops 4785 of 4914 (97.4%), at least 92%
    PASS SLVT instances 0 of 36964 (0.0%), at most 35%
    PASS BIST of vihuela, case clean: failing groups expected none, 0 problems
    PASS BIST of vihuela, case low: failing groups expected 0, 0 problems
    PASS BIST of vihuela, case high: failing groups expected 4, 0 problems
    PASS BIST of vihuela, case running: failing groups expected 1, 0 problems

    Mode   Corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated  (ps)
    func   SS            29.8        0.0       1.0       0.0            0
    func   FF           226.0        0.0       3.4       0.0            0
    shift  SS           408.6        0.0       9.9       0.0            0
    shift  FF           977.7        0.0       3.4       0.0            0
    PASS flat timing

    Idle cells over full-load cells                     2.3%     15%
    One tile over full load, SRAMs included            22.0%     25%
    PASS power ratios

The power and IR reports of the three workloads passed (E)::

      Workload     Seq mW  Comb mW  Clock mW  SRAMs mW  Tiles mW  Total mW   VDD %   VSS %
      full           2.21     6.00      2.68     66.31     57.03    134.24   0.734   0.971
      one_tile       1.06     3.68      1.87     45.63     57.03    109.27   0.731   0.764
      idle           0.04     0.01      1.50      4.23      0.08      5.86   0.528   0.530

      Rail    Tile %   Top %   Sum %  Scaled %  Budget %
      VDD      0.298   0.734   1.032     1.290      3.00
      VSS      0.316   0.971   1.287     1.608      3.00
    PASS power reports

``make handoff-1.3`` then collected release 1.3's views and the spare-cell
lists of both levels, with the top's 8 spares in use marked, in
build/handoff/release_1_3. Since commit aa8ffec the hand-off finds the
layout that a sign-off run judged by its path: the spare tile's run also
lists release 1.1's DEF as its frozen start, and before that commit the
hand-off skipped the tile's read on sign-off's wires as another layout. In
this run OpenSTA read the tile's views and constraints on sign-off's own
wires with no message::

    PASS tile func SS, wires build/signoff_tile_spares_whole/parasitics/SS.spef: read without a message, setup +193.38 ps, hold +4.59 ps
    PASS tile func FF, wires build/signoff_tile_spares_whole/parasitics/FF.spef: read without a message, setup +315.08 ps, hold +4.84 ps
    PASS top func SS, wires build/signoff_top_eco2_whole/parasitics/SS.spef: read without a message, setup +14.32 ps, hold +9.08 ps
    PASS top func FF, wires build/signoff_top_eco2_whole/parasitics/FF.spef: read without a message, setup +230.71 ps, hold +3.63 ps
    scan chains of vihuela: 210 chains, 78803 flops, longest 386, 25 inverted

On the hand-off SPEF, the router's extraction, the top reads +7.88 ps of
setup at SS.

4 Not run
=========

Sign-off's DRC judged a sample of each level's windows: 36 of the tile's
98 and 388 of the top's 1,938. The top testbench's runs took 55 to 56 s
together, over the 40 s that the sign-off command advises for its
gate-level and mutant checks. The ECO 2 top's recorded row comes from a
partial run of the checks that give its figures, not from a whole run.
