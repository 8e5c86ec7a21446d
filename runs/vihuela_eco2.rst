.. ------------------------------------------------------------------------
.. vihuela_eco2.rst    ECO 2 with metal alone on the spare base
.. ------------------------------------------------------------------------

================================================
ECO 2: BIST failures while it runs, metal only
================================================

1 RTL and tests
===============

The RTL patch (Vihuela-DFT ECO 2, section 2) makes the status registers
collect the checkers' fails from the third edge of a BIST, using group 4's
March ``started`` register, and keep them at a ``CLEAR`` during the
collection. The top testbench's patch adds the run ``bist_running``, which
shares the run of seed 4 and its stuck bit in SRAM 6 with ``bist``, since
the sign-off command takes at most 12 runs. It holds every read of
``STATUS`` and ``BIST_FAIL_MAP`` to the window that the March, the checker
and the ring crossing allow, over five BISTs: one after reset, a ``CLEAR``
before and one after the first failing read, one without ``CLEAR`` and one
with ``CLEAR`` in the ``BIST`` command.

The bench check of signoff/vihuela_eco2.toml passed all 12 runs on the
ECO 2 RTL (58 s together). On release 1.1's RTL
(designs/vihuela_eco2_release_rtl.json) the run of seed 4 failed with 16
errors, for example::

    first BIST: STATUS 0004 sampled 780.0 to 860.0 ns after the command's earliest edge: BIST_FAIL should be 1
    BIST with a CLEAR before its first failing read: BIST_FAIL_MAP 0000 sampled 260.0 to 340.0 ns ..., must show 40

Two copies of the ECO 2 RTL with one term of ``bist_collect`` left out
(``bist_started``, then ``bist_start``) both failed the same run, on the
BIST with ``CLEAR`` in its command, whose map must read 0 until the March
finds the bit again (design review, case P3)::

    BIST with CLEAR: BIST_FAIL_MAP 0040 sampled 130.0 to 210.0 ns after the command's earliest edge, must show 00

2 Layout
========

``make eco2`` synthesized the patched top, traced the plan on the spare
base's netlist and checked every changed next state by simulation on random
words, proved the edited netlist equal to the synthesis before any wire was
drawn, and routed the changed nets with every other wire held::

    plan: 8 spares (spare_c08_nand2_2, spare_c08_nor2_2, spare_c08_nand2_1, spare_c08_inv_1, spare_c08_inv_2, spare_c08_aoi21, spare_c24_aoi21, spare_c40_buf_2), 41 pins, 6 nets lose pins, 7 gain pins, 8 new
    route: clean with the top layer at M3
    final: 0 DRC markers, 0 wiring faults, 0 antenna violations
    cells and places as the base: yes
    unchanged nets as the base: yes (43741 nets)

The shapes of the changed nets against the spare base, by layer, were as
follows. V3 and M4 lost the stubs of the NAND2 term that the map bits left.

=====  =====  =======
Layer  Added  Removed
=====  =====  =======
M1     39     32
V1     39     32
M2     383    107
V2     206    29
M3     317    55
V3     0      2
M4     0      3
=====  =====  =======

The first layout, without the hold pad, passed every netlist check but read
-0.1 ps of flat hold at SS into ``u_stream.beat_count[7]``, against +2.4 ps
on the spare base. A pad on that register and one on ``beat_count[9]``
gave +7.0 ps of hold but 4.6 ps of setup on ``beat_count[9]``, so the second
pad was taken out.

3 Checks on the netlists
========================

The project's checks ran on the ECO 2 top's netlist with the spare tile's
in each tile (build/eco2/netlist_checks, build/eco2/signoff_checks)::

    PASS scan shift of vihuela_tile: 24 of 24 chains shift their pattern through in 804 cycles of clk
    PASS scan shift of vihuela: 210 of 210 chains shift their pattern through in 804 cycles of scan_clk
    PASS reset of vihuela from unknowns: 6 of 6 control outputs 0 and known from 60 to 1060 ns
    PASS gated flops 9251 of 9269 (99.8%), at least 92%
    PASS gated flops 4785 of 4914 (97.4%), at least 92%
    PASS BIST of vihuela, case running: failing groups expected 1, 0 problems
    PASS flat timing

The 18 spare flops of each tile and the 61 of the top count as flops
without a gate. The top's hold cells number 3,478 as in release 1.1, since
the count leaves the spares' delay cells out::

    final hold cells: fabric_rdata 2052 sram_pins 27 crossings 667 tile_inputs 12 ports 0 rest 720 total 3478

The running case read the failure in ``STATUS`` and in
``BIST_FAIL_MAP`` while ``BIST_BUSY`` was 1, and on release 1.1's netlists
it failed, with no read during the BIST showing the failure.

4 Before and after
==================

The following table compares release 1.1, the spare base (run
vihuela_spares) and ECO 2. The sign-off figures of ECO 2 are those of its
partial run of the frozen, equivalence, structure and slack checks
(build/signoff_eco2_pre) on the final layout, and its flat, power and drop
figures those of the project's checks on its netlists.

=================================  ===============  ===============  ===============
Figure                             Release 1.1      Spare base       ECO 2
=================================  ===============  ===============  ===============
Tile setup, hold (sign-off)        +193.4, +4.8 ps  +193.4, +3.7 ps  tile of the base
Top setup, hold (sign-off)         +49.3, +3.6 ps   +49.3, +3.6 ps   +13.3, +3.6 ps 
Flat func SS setup, hold           +61.9, +0.9 ps   +63.5, +2.4 ps   +29.8, +1.0 ps
Flat func FF hold                  +4.7 ps          +4.9 ps          +3.4 ps
Instances, tile and top            26,161, 52,792   26,431, 53,707   26,431, 53,707
Top utilization (sign-off)         --               51.70%           51.70%         
Leakage at TT, tile and top        5.44, 1,047 uW   5.46, 1,047 uW   5.46, 1,047 uW
Full-load power at TT, top         134.24 mW        134.24 mW        134.24 mW
Worst drop, top (VDD, VSS)         0.734, 0.971%    --, 0.971%       0.734, 0.971%
Hierarchy drop at 1.25 times load  1.29, 1.61%      --               1.29, 1.61%
=================================  ===============  ===============  ===============

The setup of the ECO 2 top fell to +13.3 ps at SS on the new ``BIST_FAIL``
path, through the two spare AOI21 gates of clusters 8 and 24, 40 um apart.
Its power and drops stay as release 1.1's, since the change switches only
during a BIST. The top's leakage includes the SRAM model's, an estimate.

5 Whole run
===========

The whole run of signoff/vihuela_eco2.toml passed the 26 checks that it
reached, frozen (16 of 16) and slack (36 of 36) among them, and failed
LVS::

    FAIL  lvs          4 of 7 items passed, 1051 s
            fail gds/wires: 36 wires, vias or pins of the database are missing from the GDS: on M1 at 604.989 159.921 um, ...
            fail shorts: 2 shorts: _14742_ to spare_c40_tie_lo ..., _14742_ to eco2_pad_1 ...

The GDS was that of the first edit, without the hold pad. The top's GDS,
views and reports are written by a sub-make that takes the final database as
old, so none of them followed the later edits. The ECO 2 and spare stages now
remove a result older than its database before that sub-make. The run was
stopped before DRC, mutants, goals, levels and record, the GDS, views and
reports were made again, and LVS and DRC ran on the new GDS as partial runs
in the main build: LVS passed 7 of 7 items, and DRC 3 of 3 on 388 of the
die's 1,938 windows, with no marker outside the rules that stock blocks
break too::

    PASS  drc          3 of 3 items passed, 4066 s
            note: the deck ran on 388 of the die's 1938 windows; --seed draws others
            note: 295061 markers lie in 18 rules that stock blocks break too, and are not judged

The whole runs of the ECO 2 top in the release runs of 1.3 are described
in run vihuela_release_1_3.
