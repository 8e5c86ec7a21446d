.. ------------------------------------------------------------------------
.. vihuela_eco1.rst    ECO 1 on the routed release 1.0 databases
.. ------------------------------------------------------------------------

============================================
ECO 1: read latency at any time, on layout
============================================

1 Change and start
==================

ECO 1 drops a lower ``READ_LATENCY`` written while the tile's delay line holds
a word (Vihuela-DFT ECO 1, section 1). It was made by ``make eco`` on the
routed databases of release 1.0, which make rebuilt from the frozen RTL and
scripts. The start check compares their DEFs with the release's checksums
and stops the ECO on any other layout::

    build/vihuela_tile/final.def: OK      (sha256 70ccda204c0c)
    build/vihuela/final.def: OK           (sha256 d63f61673316)

The same check on a copy of the tile DEF with one comment line added
failed, as it should::

    /tmp/badtile/final.def: FAILED
    the start layouts are not those of release 1.0

2 Tile
======

The patched RTL was synthesized with the release's script and settings (18,406
cells against 18,395). Simulating the routed tile and the new netlist on
1,024 random vectors, with register outputs and ports as inputs, found exactly
the two ``latency_code`` registers changed. Of their new cones, 8 nets equal
nets of the routed tile on every vector (the reset, the delay line's stage
terms, the true ``latency_code`` bits), so only 8 cells were copied::

    cone: 2 registers changed (u_registers.latency_code[0], u_registers.latency_code[1]), 8 new cells, 8 nets taken from the old netlist
    tile_eco: 8 cells added, 0 removed ()

The old next-state nets still feed the seed and mask registers, so no gate
was removed. The fillers were taken out, every release cell locked, and the
detailed placer put the 8 cells within 2 um of the registers at (87.5,
32.5) um. No release cell moved. The 19 nets whose pins changed lost their
wires, the global router routed them incrementally, and the detailed router
cleared its 11 first-pass violations in one more pass.

The detailed router writes every net again, and it had dropped pin stubs and
patches of about 6,100 nets that it did not route, which sign-off counted as
rerouted (``nets_rerouted`` 6,122 against the goal of 40 in a first
``frozen,goals`` run). The untouched nets now take their released wiring from
the release DEF. Seven released stubs then met the new wires (14 and then 2
DRC violations), and those neighbours keep the router's version, which was
clean against them::

    splice round 1: 14 DRC violations
    splice round 2: 2 DRC violations
    splice round 3: 0 DRC violations

So 26 nets differ from the release, 19 touched and 7 neighbours. The fillers
were placed again, and the refilled tile had no DRC violation and no wiring
fault. A second ``make eco`` gave the same DEF (sha256 b0cb24c7b13d) and the
same Liberty views. The GDS differs between the two only in its time stamps.

3 Testbench runs
================

The tile testbench's new run ``lower`` (through eco/tile_bench.patch, with the
model patched by eco/model.patch) writes every pair of ``READ_LATENCY``
values, 16 with the equal ones, with the write's edge at each edge from a
word's presentation to one edge after its readback sample, alone and among
2 to 5 words with gaps (368 steps), then three sessions of 96 words with a
random ``CONTROL`` write every 3 to 9 cycles, and ``rst`` in every cycle
around a ``CONTROL`` write with a write in the first cycle after it. It
takes 1,377 words and 12,254 cycles: 166 raises, 130 equal values, 124
lowers taken and 117 dropped, with 160 fail records, and signature, sticky
bits and counts checked 34 times against the model.

On the release RTL (``signoff run signoff/vihuela_tile_eco1.toml -D
design=designs/vihuela_tile_eco1_release_rtl.json --only design,bench``) the
run failed where a lower value was written at the edge at which a word
entered the delay line, and the release tile compared it against a stale
slot::

    BENCH FAIL cycle 2090: drain_valid with an empty fail log, beat 0000000000000cc5
    BENCH FAIL cycle 2097: drain beat 0: 0000000000010cc9 last 0, expected 0000000000030ccb last 0
    BENCH FAIL cycle 2099: register 0x00 read 0000, expected 0004

The top testbench's ``resets`` run (eco/top_bench.patch) writes a lower
``READ_LATENCY`` to all eight tiles during a compare, one ring cycle apart, so
that a core reset, a ring reset and both together each meet the writes at
eight offsets, and then writes ``CONTROL`` in the first cycle after each reset
ends and runs a session at the value held. On the release RTL it failed with
false fail records after a lowered write::

    BENCH FAIL sink @129957500: group 7 record 0000000038380038 E d3352bc7..., expected 00000000389f009f E ...

Both runs pass on the patched RTL, with the release runs, in sign-off's bench
and gate-level checks.

4 Top
=====

The top kept its routed database of release 1.0, copied unchanged, and only
its GDS was merged again with the new tile. The new tile's LEF equals the
release's. Its Liberty views differ from the release's only in a few table
indices, and the top's flow reports on them give the release's slacks
(setup +51.4 ps at SS, flow hold +0.5 ps at FF) and SRAM leads. No top ECO
script was needed.

5 Sign-off
==========

The tile's whole run on the ECO layout passed, with the frozen items and the
ECO's goals::

    PASS  frozen       6 of 6 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
    PASS  goals        6 of 6 items passed
            pass cells_added: 8 (at most 12)
            pass cells_removed: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass nets_rerouted: 26 (at most 40)
    SIGNOFF PASS vihuela_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

A first run of ``--only frozen,goals`` before the splice failed on
``nets_rerouted`` (6,122) and on a ``frozen.except`` entry for the fillers,
which the placement item does not count, so the entry was removed.

The top's figures for the sign-off record came from a run of its bench,
size, placement, routing, constraint, crossing, slack and power checks on the
ECO layout (11 passed). The top's first whole run, at commit 4d184cf,
carried a ``[frozen]`` table whose start was the final layout itself, which
the command refuses, and it ended on ``frozen`` and the four goals that it
measures. The top is not an ECO level, since its DEF is the release's byte
for byte, so its configuration now has neither, and its whole run in the
release run of commit 6fffa05 passed (run vihuela_release_1_1).

6 Before and after
==================

The main figures of release 1.0 (run vihuela_release) and of ECO 1 are
compared in the following table. The ECO's figures come from the tile's whole
run, the top's partial run and the project's checks in the main build
(``make eco-project-checks``, ``make eco-power-reports``).

========================================  ====================  ====================
Figure                                    Release 1.0           ECO 1
========================================  ====================  ====================
Cells added, removed, moved (tile)        --                    8, 0, 0
Nets rerouted (tile)                      --                    26
Cells added, removed, moved (top)         --                    0, 0, 0
Tile setup at SS, hold                    +193.4 ps, +4.8 ps    +193.4 ps, +4.8 ps
Top setup at SS, hold                     +49.3 ps, +3.6 ps     +49.3 ps, +3.6 ps
Flat setup, func SS                       +63.9 ps              +61.9 ps
Flat hold, func SS and FF                 +2.9 ps, +5.1 ps      +0.9 ps, +4.7 ps
SRAM clock lead at FF, worst              17.8 ps (shift)       17.8 ps (shift)
Idle and one-tile power ratio             2.3%, 22.0%           2.3%, 22.0%
Tile power, full load                     7.13 mW               7.13 mW
Worst drop, tile VDD and VSS              0.298%, 0.316%        0.298%, 0.316%
Worst drop, top VDD and VSS (E)           0.734%, 0.971%        0.734%, 0.971%
Hierarchy at 1.25 times full load (E)     1.29%, 1.61%          1.29%, 1.61%
Scan shift, tile and top                  24 of 24, 210 of 210  24 of 24, 210 of 210
Gated flops, tile and top                 100%, 98.6%           100%, 98.6%
========================================  ====================  ====================

The flat hold fell by 2.0 ps at SS on the same paths (``s_axis_tvalid`` into
``u_stream.beat_count[7]``). The port budgets count from the register nearest
the mean clock arrival, which moved from a fail-log flop of tile 3 (early
arrival 607.1 ps) to a delay-line flop of tile 5 (605.1 ps) with the ECO
tile's views, so the budget's reference is 2 ps earlier. The block's own
sign-off, which chooses its reference the same way at each level, gave the
release's figures. (E) marks figures that rest on the typical-only SRAM
model.
