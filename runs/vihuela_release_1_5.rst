.. ------------------------------------------------------------------------
.. vihuela_release_1_5.rst    Release run of release 1.5
.. ------------------------------------------------------------------------

===============================
Release run of release 1.5
===============================

1 Run
=====

``make signoff`` ran in a fresh clone of commit c4540c5 with an empty
build folder and an empty HOME, on 2026-12-28 from 06:14 UTC, and ended
with exit 0 after 8,108 s (2 hours 15 minutes). It built release 1.0, ECO
1's tile, the spare tile, release 1.4's tile and release 1.5's top, ran the
whole sign-off of both release 1.5 levels, the project's checks on their
netlists and ``make handoff-1.5``. It built ECO 2's sources but neither
ECO 2's metal change nor the spare base's top.

Every DEF that it made has the main build's checksum::

    build/vihuela_tile/final.def               70ccda204c0c
    build/vihuela/final.def                    d63f61673316
    build/eco1/vihuela_tile/final.def          b0cb24c7b13d
    build/spares/vihuela_tile/final.def        4c362218a3e4
    build/power/vihuela_tile/final.def         a5cc5b58dba8
    build/power/spares/vihuela_tile/final.def  ba48a4509616
    build/repair/vihuela/final.def             f264b59061f8
    build/repair/spares/vihuela/final.def      0196ed6e022c

2 Results
=========

Both whole runs passed, with their record items against runs/signoff.csv::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vihuela_tile_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4403 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vihuela_repair: 31 passed; not applicable: antenna, rebuilt, faults

The top's figures were those of the main build's run (setup +36.8 ps, hold
+5.3 ps, 131.09 mW). The project's checks passed with the main build's
figures: scan shift 24 of 24 and 210 of 210, gated flops 99.8% and 97.4%,
flat timing, the power ratios (66.57, 18.50 and 1.71 mW of cells), and
the power reports with the hierarchy at 1.370% and 1.663% at 1.25 times
full load. The hand-off passed its checks. Of the 13 files of the top's
hand-off manifest, 12 have the main build's checksums. The GDS differs,
which was not looked into.
