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
