.. ------------------------------------------------------------------------
.. vihuela_checks_netlist.rst    Scan shift, reset and counts on the netlists
.. ------------------------------------------------------------------------

=============================
Netlist checks of both levels
=============================

1 Run
=====

The project's own netlist checks of flow/checks were run on the tile's routed
netlist, on its placed netlist and on the top's placed netlist. The scan shift
and reset runs use the simulator in four states, with the kit's cell
models and no cell timing, so they check function and not timing. The netlists
are listed in the following table with the flow that built them.

==============================  ====================================================  ================
Netlist                         Flow                                                  Flow commit
==============================  ====================================================  ================
build/vihuela_tile/final.v      Tile through detailed route and fill (route-tile)     b06548e
build/vihuela_tile/place.v      Tile through detailed placement (place-tile)          b06548e
build/vihuela/placed.v          Top through detailed placement on the tile's views    d648f3a
==============================  ====================================================  ================

The tile's flow files are unchanged from b06548e and the top's from d648f3a up
to the checks' commit 57392ca. Every stage signature of the tile matched the
files of that commit, and ``make place-top`` into a fresh folder gave a
``placed.v`` and a chain list identical to those of build/vihuela. The top's
runs put build/vihuela_tile/final.v in each of the eight tiles and the SRAM
model of the testbenches in each SRAM. The targets were run one after another
at 4 threads on a shared machine, with the wall times of the following table.

=====================  ===========  ====================================
Target                 Time         Netlists
=====================  ===========  ====================================
``scan-shift-tile``    2.2 s        final.v of the tile
``xprop-tile``         1.3 s        final.v of the tile
``counts-tile``        1.1 s        final.v of the tile
``scan-shift-top``     4.9 s        placed.v of the top, final.v x 8
``xprop-top``          4.1 s        placed.v of the top, final.v x 8
``counts-top``         1.5 s        placed.v of the top
=====================  ===========  ====================================

The tile's three targets took 1.2 to 1.4 s each on place.v. The test of
the faulty cases (section 5) took 3.1 s.

The six targets were run again by ``make netlist-checks`` as a step of ``make
signoff`` in a clean checkout of commit 230b4c0, on the final routed top
build/vihuela/final.v (written 2026-12-26 01:05:52) with the tile's final.v in
each tile. All six passed, with the figures given below for the top's
final.v.

2 Scan shift
============

Each chain is loaded through its ``scan_in`` with a random pattern of twice
the longest chain's length plus 32 bits, while ``scan_en`` is 1 and the resets
are inactive. At the top ``scan_mode`` is 1, ``scan_clk`` runs at 100 MHz and
``core_clk`` and ``ring_clk`` stay low, so both clock roots take ``scan_clk``
(interface description, section 13). Each ``scan_out`` must give the pattern
back, delayed by the chain's length and inverted where the chain list says so,
in every cycle from the chain's length on. An unknown bit fails. The chain
lists are the ones written by the scan stitch of each level, and at the top
bits 0 to 191 are judged by the tile's list. The results are given in the
following table.

=========================  ======  ======  ==========================================  ======
Netlist                    Chains  Cycles  Chains that shift through                   Result
=========================  ======  ======  ==========================================  ======
Tile final.v               24      804     23 of 386 upright, 1 of 373 inverted        Pass
Tile place.v               24      804     23 of 386 upright, 1 of 373 inverted        Pass
Top placed.v, final.v x 8  210     804     184 of 386 upright, 8 of 373 inverted,      Pass
                                           15 of 265 inverted, 1 of 253 inverted,
                                           1 of 284 upright, 1 of 283 inverted
Top final.v, final.v x 8   210     804     The same chains and polarities              Pass
=========================  ======  ======  ==========================================  ======

The top's run checks the tile chains through the top's scan port buffers and
the tile pins as well, which a check of the tile alone cannot. Its last line
was::

    PASS scan shift of vihuela: 210 of 210 chains shift their pattern through in 804 cycles of
    scan_clk (1 of 253 inverted, 15 of 265 inverted, 1 of 283 inverted, 1 of 284 upright,
    8 of 373 inverted, 184 of 386 upright)

3 Reset from unknowns
=====================

Every register, latch and SRAM word starts unknown, and so does every input
that the bench does not hold. The bench holds the inputs that start a transfer
idle (``select``, ``stim_valid``, ``reg_req``, ``s_axis_tvalid``,
``ring_in_valid``) and ``scan_mode`` and ``scan_en`` at 0, with the ready
inputs at 1. The tile's ``rst`` is 1 for the first four cycles of a 1 ns
clock. At the top ``core_rst_n`` is 0 for 60 ns and ``ring_rst_n`` for 40 ns,
the minimum lengths of the interface description (section 12), with
``core_clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz. The control outputs are
sampled at every falling edge of the core clock. Each must be 0 at the first
sample after the release and known at every sample after it, as the following
table gives.

=========================  ===================  ===========  ===============  ======
Level                      Output               Known from   Window           Result
=========================  ===================  ===========  ===============  ======
Tile final.v and place.v   ``frame_we``         1 ns         4 to 204 ns      Pass
                           ``frame_re``         1 ns         4 to 204 ns      Pass
                           ``busy``             1 ns         4 to 204 ns      Pass
                           ``drain_valid``      1 ns         4 to 204 ns      Pass
                           ``drain_last``       1 ns         4 to 204 ns      Pass
Top placed.v and final.v   ``fabric_we[7:0]``   5 ns         60 to 1,060 ns   Pass
                           ``fabric_re[7:0]``   5 ns         60 to 1,060 ns   Pass
                           ``m_axis_tvalid``    2 ns         60 to 1,060 ns   Pass
                           ``m_axis_tlast``     3 ns         60 to 1,060 ns   Pass
                           ``s_axis_tready``    2 ns         60 to 1,060 ns   Pass
                           ``ring_out_valid``   15 ns        60 to 1,060 ns   Pass
=========================  ===================  ===========  ===============  ======

Every value was 0. The times agree with the interface description, section 12:
the stream ports close after edge *A* + 1 (1.5 ns), the tiles' strobes after
*A* + 4 (4.5 ns) and ``ring_out_valid`` after ring edge *C* + 1 (15 ns). At
the end of each run no other output bit was unknown either (0 of 392 at the
tile, 0 of 2,594 at the top). Lines of the top's run were::

    PASS ring_out_valid: known from 15 ns, 0 at 60 ns, known in all 1000 samples to 1059 ns
    note: other outputs at 1060 ns: 0 of 2594 bits unknown
    PASS reset of vihuela from unknowns: 6 of 6 control outputs 0 and known from 60 to 1060 ns

4 Gated flops and SLVT share
============================

A flop counts as gated when its clock pin is reached from the output of an
``ICG`` cell through buffers alone. The SLVT share is taken over the kit's
logic cells, so taps, fill, decaps and macros are left out. Each level counts
the cells of its own netlist, so the top's figure holds the top's own flops
and the tiles are counted once, on the tile netlist. The results are given in
the following table.

=========================  ==================  ==========  ==================  ========  ======
Netlist                    Gated flops         Share       SLVT instances      Share     Result
=========================  ==================  ==========  ==================  ========  ======
Tile final.v               9,251 of 9,251      100.0%      0 of 25,073         0.0%      Pass
Tile place.v               9,251 of 9,251      100.0%      0 of 21,092         0.0%      Pass
Top placed.v               4,785 of 4,853      98.6%       0 of 38,456         0.0%      Pass
Top final.v                4,785 of 4,853      98.6%       0 of 52,586         0.0%      Pass
=========================  ==================  ==========  ==================  ========  ======

The limits are at least 92% gated and at most 35% SLVT. The top's 68 ungated
flops are clocked straight from the two clock muxes: 38 on ``ring_clk`` and
30 on ``core_clk``, among them the 58 synchronizer flops. Over the whole
block, with eight tiles, 78,793 of 78,861 flops (99.9%) are gated. Neither
level's flow admits SLVT cells, so its share can only change with that
setting. The top's report was::

    PASS gated flops 4785 of 4853 (98.6%), at least 92%
    PASS SLVT instances 0 of 38456 (0.0%), at most 35%
        ungated     38 clocked from AO22x2_ASAP7_75t_R u_ring_clock.u_mux
        ungated     30 clocked from AO22x2_ASAP7_75t_R u_core_clock.u_mux

5 Faulty cases
==============

Each check was seen to fail. tests/test_netlist_checks.py runs the targets on
the small netlists of tests/cases/checks, which their generator writes, and
expects each case of the following table to fail with the message given.

========================================  ===================  ================================================
Case                                      Target               Message
========================================  ===================  ================================================
Tile chain 1 cut after its first flop     ``scan-shift-tile``  ``expected 4 flops upright, stays at 1``
Tile chain list with the wrong polarity   ``scan-shift-tile``  ``expected 3 flops upright, shifts as 3 flops``
                                                               ``inverted``
Tile chain list without ``scan_out[1]``   ``scan-shift-tile``  ``unlisted ['scan_out[1]']``
Top with tile 1's scan inputs swapped     ``scan-shift-top``   ``gives scan_in[3], shifts as 3 flops inverted``
``drain_valid`` register without reset    ``xprop-tile``       ``FAIL drain_valid: x at 4 ns, not 0``
Four of seven flops gated, logic in SLVT  ``counts-tile``      ``FAIL gated flops 4 of 7 (57.1%)`` and
                                                               ``FAIL SLVT instances 17 of 28 (60.7%)``
Missing netlist                           All tile targets     Non-zero exit
========================================  ===================  ================================================

The good cases of the same generator pass every check. On the full netlists
the scan shift of the top failed as expected with a tile chain list that gave
chain 5 as 385 flops inverted (``expected 385 flops inverted, shifts as 386
flops upright``, in each of the eight tiles), and the tile's reset run failed
on all five outputs with ``rst`` held at 0.

6 Not checked
=============

The runs have no cell delays, so they say nothing of shift or hold timing,
which sign-off times. The scan shift checks shift only, with no capture cycle.
The reset runs cover one order of the two top resets, both asserted together
from time 0, and a quiet interface after the release. The tile's placed
netlist has no clock tree, while the routed netlist and the top's placed
netlist have their buffers. The reset run on the top's final.v gave the same
times as on its placed netlist.
