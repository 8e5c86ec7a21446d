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

===============================  =============  ==============================
Figure                           Value          Bar
===============================  =============  ==============================
Setup slack, func, SS            +193.4 ps      not negative
Hold slack, func and shift, FF   +4.8 ps        not negative
Setup slack, shift, SS           +1,293 ps      not negative
Clock skew / latency             18.5 / 275 ps  --
Clock-pin slew, TT               27.1 ps        at most 60 ps
Port register spread             9.7 ps         at most 30 ps
Power (workload run)             6.15 mW        --
Static IR drop                   0.31% (2.2 mV) at most 0.6%
Lines / branches covered         100% / 100%    at least 90%
Mutants caught                   96.7% / 100%   at least 85% / 70%
Router violations, DRC           0, 0           0
Placed cells, utilization        25,073, 60.2%  --
===============================  =============  ==============================

The DRC count leaves out 22,147 markers of rules that stock blocks of the kit
also break, as the sign-off command does for ASAP7.

The hold margin of +4.8 ps at FF is thin, and flat timing across the
hierarchy may read 4 to 6 ps worse than the tile alone. The utilization of
60.2% counts the clock tree, repair buffers and taps over the core, which the
floorplan sized at 52.2% of the scan-inserted netlist.
