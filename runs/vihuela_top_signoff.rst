.. ------------------------------------------------------------------------
.. vihuela_top_signoff.rst    Clean build and whole sign-off of both levels
.. ------------------------------------------------------------------------

==================================================
Block run: clean build and whole sign-off, passing
==================================================

1 Clean build
=============

Both levels were built from a fresh clone of the repository by ``make
handoff``. The first such build, at commit 187d03b, gave the tile byte for
byte as before, but a top whose own report read -182.7 ps of setup at SS. A
partial sign-off run on it failed ``slack`` with 81 endpoints::

    fail setup/func/SS: -0.13795 ns (at least 0), group[0].tile_rst$_DFF_P_/QN
    to group[0].u_tile/rst; 81 of 17146 endpoints miss, by 2.562 ns in all

The logs of its clock tree, routing and final stages showed that they had
read the tile's stand-in Liberty views, build/vihuela/standin/vihuela_tile_SS.lib
and its FF twin, in place of the routed tile's. The top's stage rules are expanded when make reads the makefiles, and the
tile's views were then chosen by whether their files existed. In a clean
build they did not exist yet, so the top's tree was balanced to the
stand-in's latencies and its repairs timed by the stand-in's arcs. The
layout that had been signed off in part before was built incrementally and
had never met that case, but its netlist had been synthesized on an earlier
tile view and a clean build did not reproduce it either.

Commit 9590543 takes the stand-in only on request (``TOP_TILE_SOURCE=
standin``) and makes every top stage depend on the tile's LEF and its three
Liberty views. A second fresh clone at that commit built both levels in
5 min 21 s at 4 threads, and gave the same ``final.def`` as the first clone
rebuilt with the fix (SHA-256 39549b683baa), so the flow repeats exactly. The
top's own reports on the two builds are listed in the following table.

==============================  ================  ================
Figure (top, routed, own STA)   On the stand-in   On the tile views
==============================  ================  ================
Setup WNS at SS                 -182.7 ps         +17.3 ps
Setup TNS at SS                 -4,122.0 ps       0
Hold WNS at FF                  --                +9.2 ps
Instances, fill aside           69,772            69,379
SRAM clock lead at SS           -128.1 ps         -135.7 to -64.5 ps
==============================  ================  ================

2 Sign-off
==========

A partial run with ``--record`` first wrote the new layout's figures to
runs/signoff.csv (setup +23.4 ps, hold +9.0 ps, 56.40 mW). ``make signoff
SIGNOFF_JOBS=8`` then ran in the same checkout at commit 230b4c0. It found
every stage up to date, ran ``signoff run`` whole on the tile and then on the
top, and then the project's netlist checks, flat timing and power ratios. It
took 60 min. The top's run ended as follows::

    PASS  gatesim      24 of 24 items passed, 1275 s
    PASS  routing      6 of 6 items passed, 1367 s
    PASS  mutants      2 of 2 items passed, 2282 s
    PASS  drc          3 of 3 items passed, 2676 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vihuela: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run in the same target ended with ``SIGNOFF PASS vihuela_tile: 27
passed``, with ``lock`` not applicable there because the checkout had no
locked copy beside it. ``signoff lock`` passes in the repository, and the
top's run compared the lock and passed it. The project's checks ended with
``PASS flat timing`` and ``PASS power ratios``, and every netlist check
passed.

3 Figures
=========

The main figures of the top's whole run are listed in the following table.

================================  ==========================  ===============
Figure                            Value                       Bar
================================  ==========================  ===============
Setup slack, func, SS             +23.4 ps                    not negative
Hold slack, func and shift, FF    +9.0 ps                     not negative
Hold slack, func, SS              +29.2 ps                    not negative
Setup slack, shift, SS            +955.1 ps                   not negative
Clock-pin slew, TT                25.2 ps                     at most 60 ps
Port register spread, core_clk    24.9 ps at SS               at most 50 ps
Power (workload run, TT)          56.4 mW                     --
Static IR drop, VDD / VSS         0.50% / 0.44%               at most 1.8%
Lines / branches covered          100% / 99.7%                at least 90%
Mutants caught                    100% / 95%                  at least 85% / 70%
Synthesized cells                 16,752 (size check)         at most 45,000
DRC                               0 judged markers            0
================================  ==========================  ===============

The worst setup path runs from ``s_axis_tdata[12]`` to its input register,
and the worst hold path at FF is the second stage of the control node's
target-reset synchronizer. The IR figure counts the tiles' own currents at
the power of their own whole run and the SRAMs at their Liberty figures.

4 Not checked
=============

The DRC deck ran on 388 of the die's 1,938 windows, and 296,843 markers in
17 rules that stock blocks of the kit also break were not judged. The SRAMs
have no layout and no LVS, and their timing views are typical only, so paths
through them are estimates. One control mutant survives (``bist_checker``'s
``started`` flag left out of reset). The flag reloads ``bist_start`` at every
edge of a reset, and the sequencer clears ``bist_start`` at the first of
them, so after the second edge the flag is 0 with or without its reset. A
reset of the minimum length has far more edges, so no test can see the
mutant.

5 Final testbenches
===================

The tile's testbench changed after these runs (commits d008dd6 to 969adc0).
The tile was therefore run whole again at commit 969adc0 (run
vihuela_tile_signoff), and the top was run whole on the same layout with
that run's report as its tile report (``-D tile_report=``). The top's run
took 39 min and ended as follows::

    PASS  gatesim      24 of 24 items passed, 975 s
    PASS  mutants      2 of 2 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 2320 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vihuela: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of section 3.
