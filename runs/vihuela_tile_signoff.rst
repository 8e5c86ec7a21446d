.. ------------------------------------------------------------------------
.. vihuela_tile_signoff.rst    Whole sign-off run of the routed tile
.. ------------------------------------------------------------------------

=================================
Tile run: whole sign-off, passing
=================================

The routed tile of run vihuela_tile_routed (fail-log depth 22) was taken
through a whole ``signoff run -j 6 signoff/vihuela_tile.toml`` in both modes,
on the tile files of commit d9803ec. The run before it had failed only the
check ``record``, because runs/signoff.csv held no row for the tile; the row
was then recorded. This run took 13 minutes and ended as follows.

::

    PASS  slack        30 of 30 items passed, 182 s
    PASS  gatesim      18 of 18 items passed, 604 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 656 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS vihuela_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its main figures are listed in the following table.

===============================  ===============  ==============================
Figure                           Value            Bar
===============================  ===============  ==============================
Setup slack, func, SS            +193.4 ps        not negative
Hold slack, func and shift, FF   +4.8 ps          not negative
Setup slack, shift, SS           +1,293 ps        not negative
Clock skew / latency             18.5 / 275 ps    --
Clock-pin slew, TT               27.1 ps          at most 60 ps
Port register spread             9.7 ps           at most 30 ps
Power (workload run)             6.15 mW          --
Static IR drop                   0.31% (2.2 mV)   at most 0.6%
Lines / branches covered         100% / 100%      at least 90%
Mutants caught                   96.7% / 100%     at least 85% / 70%
Router violations, DRC           0, 0             0
Placed cells, utilization        25,073, 60.2%    --
===============================  ===============  ==============================

The DRC count leaves out 22,147 markers of rules that stock blocks of the kit
also break, as the sign-off command does for ASAP7.

The hold margin of +4.8 ps at FF is thin, and flat timing across the
hierarchy may read 4 to 6 ps worse than the tile alone. The utilization of
60.2% counts the clock tree, repair buffers and taps over the core, which the
floorplan sized at 52.2% of the scan-inserted netlist.

Later runs
==========

The same routed tile, rebuilt byte for byte by a clean checkout, passed the
whole run twice more. The first was the tile's part of ``make signoff`` at
commit 230b4c0 (``SIGNOFF PASS vihuela_tile: 27 passed``, with ``lock`` not
applicable in that checkout). The second ran at commit 969adc0, after the
testbench gained an exact check of the fall of ``busy`` and the ``raise`` run,
which raises READ_LATENCY with words in flight::

    PASS  bench        13 of 13 items passed, 224 s
    PASS  gatesim      20 of 20 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 446 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS vihuela_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its mutant check caught 30 of 30 drawn mutants and 20 of 20 control mutants.
The mutant that had survived every earlier run, a stuck bit in the delay
line's stage compare that shows only when READ_LATENCY is raised at the
readback edge of a READ_LATENCY-1 word, is caught by the ``raise`` run. The
layout figures are those of the table above.
