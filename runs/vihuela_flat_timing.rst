.. ------------------------------------------------------------------------
.. vihuela_flat_timing.rst    Flat timing of the routed top with its tiles
.. ------------------------------------------------------------------------

===========================================
Block run: flat timing across the hierarchy
===========================================

1 Run
=====

The final routed top ``vihuela`` was timed flat with its eight routed tiles
by ``make flat-timing`` at 4 threads (commit e079e41). The layouts are listed
in the following table. Both were extracted by the router, the top over its
own nets up to the tile pins and the tile once, read under each of the eight
instances.

=====  ==================================  ===================  ============  ====================================
Level  Database                            Written              SHA-256       Netlist
=====  ==================================  ===================  ============  ====================================
Top    build/vihuela/final.odb             2026-12-25 23:27:10  fd4464309d58  written from the database
Tile   build/vihuela_tile/final.odb        2026-12-25 20:36:29  8eb950d5901c  build/vihuela_tile/final.v
=====  ==================================  ===================  ============  ====================================

The extraction of the top and the four sessions (func and shift, each at SS
and FF) took 47 s in all. Every cell has a timing view, and every driver with
a load has extracted wires. The 1,296 unused carry outputs of the tiles'
adders are left out of that count, since their nets have no load.

2 Slack
=======

The worst slack and its total of each session are listed in the following
table, in ps.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      +10.4      0          +22.1     0
func   FF      +218.2     0          +5.6      0
shift  SS      +263.0     0          +22.1     0
shift  FF      +975.0     0          +5.6      0
=====  ======  =========  =========  ========  ========

Both modes pass at both corners, and the check passes::

    PASS flat timing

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
0      -95.0    -31.3    +390.4        +570.3        +279.2       +217.9
1      -61.7    -19.2    +425.0        +586.3        +252.5       +209.2
2      -79.0    -32.1    +405.4        +571.0        +264.2       +218.9
3      -71.9    -32.2    +387.7        +554.7        +231.0       +205.4
4      -62.6    -20.3    +421.6        +584.3        +248.6       +208.1
5      -79.3    -20.8    +368.2        +560.4        +225.3       +186.4
6      -80.6    -29.0    +404.3        +568.6        +267.0       +215.5
7      -96.6    -40.4    +388.5        +564.1        +280.5       +226.2
=====  =======  =======  ============  ============  ===========  ===========

The SRAM clock lags the registers in every group, by 62 to 97 ps at SS and
19 to 41 ps at FF, so it stays inside the 150 ps of lead permitted at SS and
the 101 ps at FF. The lag costs the bus setup slack, which still holds at
least 368 ps.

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
                                  global routes     routed           routed
================================  ================  ===============  ===============
Setup WNS, func SS                -29.1             +16.0            +10.4
Hold WNS, func SS / FF            -4.9 / -6.7       +22.1 / +5.6     +22.1 / +5.6
Setup WNS, shift SS               -491.6            -414.9           +263.0
Hold WNS, shift SS / FF           -274.1 / -166.6   -229.3 / -123.9  +22.1 / +5.6
Largest lead, SS / FF             -67.2 / -23.5     -55.1 / -3.4     -61.7 / -19.2
================================  ================  ===============  ===============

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
estimates. The worst hold slack at FF, +5.6 ps, lies inside a tile, 0.8 ps
above the tile's own figure of +4.8 ps.
