.. ------------------------------------------------------------------------
.. vihuela_power_signoff.rst    Whole runs of release 1.4's two levels
.. ------------------------------------------------------------------------

=============================================
Block run: whole sign-off of release 1.4
=============================================

1 Runs
======

The layout of ``make power`` (trial P of run vihuela_power_trials, tile DEF
6063ad026caf) was signed off in the main build, the tile by
signoff/vihuela_tile_power.toml and the top by signoff/vihuela_power.toml
with the tile's report, each with ``--record`` on its first run so that the
later runs' record items compare with it. The project's checks then ran on
the same netlists (``make power-project-checks``).

The tile passed::

    FAIL  frozen       2 of 4 items passed          (first layout, before TILE_PINS_DEF)
    SIGNOFF PASS vihuela_tile_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The first tile of the stage had let the tile's own pin placer move 1,039
pins, which its frozen table rejected, so the stage now keeps release
1.3's pins, and the run above is of that layout.

The top's first run failed three items::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (618.09, 8.78) in vihuela, (901.49, 8.78) in vihuela,
            (1043.18, 8.78) in vihuela and 1 more; stock blocks have none
    ERROR goals        3 of 7 items passed
    SIGNOFF FAIL vihuela_power (not signed off): 27 passed; failed: frozen, drc, goals

With the frozen table and goals taken out (section 2) and the DRC markers
in signoff/pending, the second run of the top ended open, every other item
passing, its record item among them against the first run's row::

    OPEN  drc          3 of 4 items passed, 2235 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN vihuela_power (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

2 Diagnosis
===========

**Frozen table of the top.** The top's DEF is the ECO 2 top's byte for byte,
and the command stops a frozen check whose start is the final layout, as it
did for ECO 1's top. The configuration therefore holds no frozen table and
no goals, and make checks the copied database's checksum in their place.

**DRC.** The four markers lie at the same place of tiles 3, 4, 6 and 7,
at (46.98, 4.45) um in the tile, on pin B of the OR2x2 ``_22018_``. The
router reached that pin, a horizontal M1 bar, with two VIA12 18 nm above and
below it and an M1 wire of 36 nm between them across the bar, and the kit's
rule on V0 under M1 fails where the wire crosses it. The tile's own run drew
36 of its 98 windows and did not draw that one. The same pattern of two
VIA12 with a short M1 wire occurs about 5,000 to 10,000 times in each tile,
release 1.3's included, and breaks the rule only where it crosses a cell's
V0, which trial L's tile also did once. The marker stands in
signoff/pending. A first ECO on the routed tile moved ``_22018_`` by one to
three sites east, or left it where it was, and routed its three nets
(``_06002_``, ``_12296_``, ``net1492``) again with every other wire held.
Each time the detailed router left two opens, on ``_06002_`` at the pin of
``hold8256`` and on ``net1492``, so it was not kept. The fix, a scripted
ECO that draws such a pin's access again and is checked by the deck on
every window, is not yet made.

3 Figures
=========

The sign-off figures of the two levels are listed in the following table
beside release 1.3's (run vihuela_release_1_3).

========================  ==================  ==================
Figure                    Release 1.3         Release 1.4
========================  ==================  ==================
Tile setup at SS          +193.4 ps           +154.5 ps
Tile hold, worst corner   +3.7 ps (SS)        +5.7 ps (FF)
Tile power (own bench)    7.13 mW             6.68 mW
Tile cell area            5,091.3 um2         5,133.9 um2
Tile clock-pin slew, TT   27.1 ps             40.5 ps
Tile IR drop              0.316%              0.362%
Top setup at SS           +13.3 ps            +9.6 ps
Top hold at FF            +3.6 ps             +3.6 ps
Top IR drop               0.971%              0.968%
========================  ==================  ==================

The project's checks on release 1.4's netlists passed: scan shift through
24 of 24 and 210 of 210 chains, no unknown control output after reset at
either level, gated flops 99.8% and 97.4%, SLVT 0%, the BIST's clean,
stuck-bit and running cases, flat timing (func SS setup +29.0 ps and hold
+0.8 ps, FF hold +3.4 ps, SRAM clock lead at most 14.9 ps at FF against
101 ps) and the power ratios (idle 2.5%, one tile 22.6%).

The power and IR reports of the three workloads (``make
power-power-reports``) passed, with the worst drops listed in the following
table, in % of 0.7 V.

=========================  =============  =============
Report                     VDD            VSS
=========================  =============  =============
Tile, full load            0.361          0.362
Top, full load             0.733          0.968
Top, one tile              0.730          0.763
Top, idle                  0.528          0.530
Hierarchy at 1.25 times    1.368          1.663
=========================  =============  =============

4 Not checked
=============

``make handoff-1.4`` ran in the main build and passed its checks: every
constraint file reads without a message in plain OpenSTA, which gives the
top +7.88 ps of setup and +11.61 ps of hold at SS on the router's
extraction, and +10.65 and +9.08 ps on sign-off's. No release run of
release 1.4 was made.
