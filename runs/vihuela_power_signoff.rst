.. ------------------------------------------------------------------------
.. vihuela_power_signoff.rst    Whole runs of release 1.4's two levels
.. ------------------------------------------------------------------------

=============================================
Block run: whole sign-off of release 1.4
=============================================

1 Runs
======

The layouts of ``make power`` were signed off in the main build, the tile by
signoff/vihuela_tile_power.toml and the top by signoff/vihuela_power.toml
with the tile's report, each with ``--record`` on its first run of a layout
so that later runs' record items compare with it. The project's checks
then ran on the same netlists (``make power-project-checks``). Two layouts
were signed off: trial P of run vihuela_power_trials, and trial V, which
is P with the router's vias inside the M1 pins (tile DEF a5cc5b58dba8).

The first tile of the stage had let the tile's own pin placer move 1,039
pins, which its frozen table rejected::

    FAIL  frozen       2 of 4 items passed
            fail pins: 1039 changes: busy (was M5 89.088 66.606 89.112 66.69, is M5 92.064 66.606 ...

P keeps release 1.3's pins, and its tile passed::

    SIGNOFF PASS vihuela_tile_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

P's top failed three items::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (618.09, 8.78) in vihuela, (901.49, 8.78) in vihuela,
            (1043.18, 8.78) in vihuela and 1 more; stock blocks have none
    ERROR goals        3 of 7 items passed
    SIGNOFF FAIL vihuela_power (not signed off): 27 passed; failed: frozen, drc, goals

With the frozen table and goals taken out (section 2) and the DRC markers
in signoff/pending, P's second top run ended open, every other item
passing::

    OPEN  drc          3 of 4 items passed, 2235 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN vihuela_power (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

V's tile passed, and its top::

    SIGNOFF PASS vihuela_tile_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 2332 s
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row vihuela_power:drc:rule/V0.M1.AUX.3: remove the row
    SIGNOFF FAIL vihuela_power (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

V's top failed only on the pending row of P's markers, under which no
marker was left in the 388 windows drawn, and the row was then removed. A
run of the DRC check alone (``--only drc``, its own out folder) then
passed::

    PASS  drc          3 of 3 items passed, 1728 s

No whole run of V's top has passed in one piece, so V's top is not yet
shown SIGNOFF PASS.

2 Diagnosis
===========

**Frozen table of the top.** The top's DEF is the ECO 2 top's byte for byte,
and the command stops a frozen check whose start is the final layout, as it
did for ECO 1's top. The configuration therefore holds no frozen table and
no goals, and make checks the copied database's checksum in their place.

**DRC.** P's four markers lie at the same place of tiles 3, 4, 6 and 7, at
(46.98, 4.45) um in the tile, on pin B of the OR2x2 ``_22018_``. The router
reached that pin, a horizontal M1 bar between two M2 tracks, with a VIA12
on each track and an M1 wire of 36 nm between them across the bar, and the
kit's rule on V0 under M1 fails where the wire crosses the cell's V0. The
tile's own run drew 36 of its 98 windows and not that one. Such wires
between two VIA12 occur 5,365 times in P's tile and 10,444 times in
release 1.3's, and break the rule only where one crosses a cell's V0, as
one did in trial L's tile too. A first ECO moved ``_22018_`` by one to
three sites east, or left it in place, and routed its three nets again
with every other wire held. The detailed router left two opens each time,
on ``_06002_`` and ``net1492``, so it was not kept. In V the router may put
its vias inside the M1 pins, and V's tile holds no such M1 wire.

3 Figures
=========

The sign-off figures of the two levels are listed in the following table
beside release 1.3's (run vihuela_release_1_3).

========================  ==================  ==================
Figure                    Release 1.3         Release 1.4 (V)
========================  ==================  ==================
Tile setup at SS          +193.4 ps           +156.4 ps
Tile hold, worst corner   +3.7 ps (SS)        +5.8 ps (FF)
Tile power (own bench)    7.13 mW             6.68 mW
Tile cell area            5,091.3 um2         5,134.1 um2
Tile clock-pin slew, TT   27.1 ps             40.6 ps
Tile IR drop              0.316%              0.362%
Top setup at SS           +13.3 ps            +12.3 ps
Top hold at FF            +3.6 ps             +3.6 ps
Top IR drop               0.971%              0.968%
========================  ==================  ==================

The project's checks on V's netlists passed: scan shift through 24 of 24
and 210 of 210 chains, no unknown control output after reset at either
level, gated flops 99.8% and 97.4%, SLVT 0%, the BIST's clean, stuck-bit
and running cases, flat timing (func SS setup +29.3 ps and hold +1.3 ps,
FF hold +3.4 ps) and the power ratios (idle 2.5%, one tile 22.7%). P's had
passed with flat setup +29.0 ps and hold +0.8 ps at SS.

The power and IR reports of the three workloads (``make
power-power-reports``) passed on V, with the worst drops listed in the
following table, in % of 0.7 V.

=========================  =============  =============
Report                     VDD            VSS
=========================  =============  =============
Tile, full load            0.362          0.362
Top, full load             0.733          0.968
Top, one tile              0.730          0.763
Top, idle                  0.528          0.530
Hierarchy at 1.25 times    1.369          1.663
=========================  =============  =============

4 Not checked
=============

``make handoff-1.4`` ran in the main build on V's layout and passed its
checks: every constraint file reads without a message in plain OpenSTA,
which gives the top +7.88 ps of setup at SS on the router's extraction and
+13.31 ps on sign-off's, and the tile +146.08 and +156.39 ps. No release
run of release 1.4 was made.
