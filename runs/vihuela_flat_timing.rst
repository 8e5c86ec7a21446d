.. ------------------------------------------------------------------------
.. vihuela_flat_timing.rst    Flat timing of the routed top with its tiles
.. ------------------------------------------------------------------------

===========================================
Block run: flat timing across the hierarchy
===========================================

1 Run
=====

The routed top ``vihuela`` was timed flat with its eight routed tiles by
``make signoff``, which ran ``make flat-timing`` at 4 threads after both
levels' whole sign-off runs, in a clean checkout of commit 230b4c0. The
layouts are listed in the following table. Both were extracted by the
router, the top over its own nets up to the tile pins and the tile once, read
under each of the eight instances.

=====  ==================================  ===================  ============  ====================================
Level  Database                            Written              SHA-256       Netlist
=====  ==================================  ===================  ============  ====================================
Top    build/vihuela/final.odb             2026-12-26 01:05:52  2865839fd518  written from the database
Tile   build/vihuela_tile/final.odb        2026-12-26 00:43:41  8eb950d5901c  build/vihuela_tile/final.v
=====  ==================================  ===================  ============  ====================================

Every cell has a timing view, and every driver with a load has extracted
wires. The 1,296 unused carry outputs of the tiles' adders are left out of
that count, since their nets have no load.

2 Slack
=======

The worst slack and its total of each session are listed in the following
table, in ps.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      +17.3      0          +22.1     0
func   FF      +244.8     0          +5.6      0
shift  SS      +223.1     0          +22.1     0
shift  FF      +975.8     0          +5.6      0
=====  ======  =========  =========  ========  ========

Both modes pass at both corners, and the check passes::

    PASS flat timing

The worst hold slack at FF, +5.6 ps, lies inside a tile, on a fail-log entry
register, 0.8 ps above the tile's own figure of +4.8 ps.

3 Expected read bus
===================

Each group's 256 bus pins are driven by that group's SRAM alone, and each
reaches 1,024 capture registers, the four slots of the tile's delay line. The
lead is the latest clock arrival at those registers less the SRAM clock's, so
that a negative lead is a lag. The figures of the functional mode are listed
in the following table, in ps. Shift gives the same leads through the same
trees.

=====  =======  =======  ============  ============  ===========  ===========
Group  Lead SS  Lead FF  Bus setup SS  Bus setup FF  Bus hold SS  Bus hold FF
=====  =======  =======  ============  ============  ===========  ===========
0      -99.7    -42.0    +385.0        +558.5        +286.7       +228.9
1      -125.8   -70.8    +358.1        +531.8        +310.8       +255.4
2      -77.5    -33.3    +406.1        +570.1        +267.0       +221.9
3      -60.4    -21.0    +392.2        +564.6        +221.8       +193.7
4      -74.2    -35.3    +403.5        +564.5        +252.5       +217.5
5      -54.5    -16.3    +404.7        +572.7        +222.3       +192.9
6      -88.9    -23.8    +371.3        +564.4        +252.4       +199.0
7      -103.8   -38.6    +380.1        +563.3        +290.9       +225.9
=====  =======  =======  ============  ============  ===========  ===========

The SRAM clock lags the registers in every group, by 55 to 126 ps at SS and
16 to 71 ps at FF, so it stays inside the 150 ps of lead permitted at SS and
the 101 ps at FF. The lag costs the bus setup slack, which still holds at
least 358 ps.

4 First routed top
==================

The first routed top (build/vihuela/final.odb of 21:39:28, SHA-256
35529c40197a, commit 099df28) failed in shift. Two groups of paths failed,
both in the top's own logic.

The path from ``scan_en`` through each tile's scan-out gate to ``scan_out``
took 2.26 ns at SS against the 2 ns that the 4 ns port budgets leave of the
10 ns period. The top's ``scan_en`` passed about twenty repeaters, 1.5 ns, on
its way to tile 0::

    4000.0 4853.4 ^ input external delay
     100.8 6414.1 ^ rebuffer315/Y (BUFx3_ASAP7_75t_R)
      73.9 6954.2 ^ group[0].u_tile/scan_out_gate_15/Y (AND2x2_ASAP7_75t_R)
    -414.9   slack (VIOLATED)

Hold failed on the ring nodes' crossings. In shift both clock roots give
``scan_clk``, so a request or held field of a node's ring side reaches the
core side's register in the same cycle, and the ring side's tree arrived some
300 ps before the core side's::

       0.9  555.6 ^ group[4].u_node.request$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.1  864.3 ^ group[4].u_node.u_request_sync.u_first/CLK (DFFHQNx1_ASAP7_75t_R)
    -229.3   slack (VIOLATED)

The top's stages had read the functional constraints alone, in which these
crossings have no hold check. The tile's views now give ``scan_out`` its arc
from ``scan_en``, and the top repairs shift hold after its tree (commits
a2795f3 and ebeae35). The worst figures of the three runs are listed in the
following table, in ps.

================================  ================  ===============  ===============
Figure                            First top,        First top,       Final top,
                                  global routes     routed           clean build
================================  ================  ===============  ===============
Setup WNS, func SS                -29.1             +16.0            +17.3
Hold WNS, func SS / FF            -4.9 / -6.7       +22.1 / +5.6     +22.1 / +5.6
Setup WNS, shift SS               -491.6            -414.9           +223.1
Hold WNS, shift SS / FF           -274.1 / -166.6   -229.3 / -123.9  +22.1 / +5.6
Largest lead, SS / FF             -67.2 / -23.5     -55.1 / -3.4     -54.5 / -16.3
================================  ================  ===============  ===============

An intermediate layout of commit e079e41 (build/vihuela/final.odb of
2026-12-25 23:27:10), whose top netlist had been synthesized on an older
tile view, also passed (func SS setup +10.4 ps, shift SS setup +263.0 ps,
hold at FF +5.6 ps). A clean build does not reproduce it, so its figures are
not carried further.

On the first routed top, the tile's wires were also taken once from the SPEF
of its whole sign-off run in place of the router's extraction. Setup at func
SS moved from +16.0 to +13.6 ps, hold at FF from +5.6 to +4.9 ps, and no lead
by more than 1.2 ps. That comparison was not repeated on the final top.

5 Not checked
=============

The lead is measured on the latest arrivals at both ends, which is the skew
of the trees at the corner. The early and late derates between the two clock
paths are judged by the hold check of the same paths, which passes on all
2,048 bits. The SRAM's clock-to-output comes from its typical-only view, with
the 10% derates of the constraints at every corner, so the bus figures are
estimates.
