.. ------------------------------------------------------------------------
.. vihuela_flat_timing.rst    Flat timing of the routed top with its tiles
.. ------------------------------------------------------------------------

===========================================
Block run: flat timing across the hierarchy
===========================================

1 Run
=====

The routed top ``vihuela`` was timed flat with its eight routed tiles by
``make flat-timing`` at 4 threads (commit 099df28). The layouts are listed in
the following table. Both were extracted by the router, the top over its own
nets up to the tile pins and the tile once, read under each of the eight
instances.

=====  ==================================  ===================  ============  ====================================
Level  Database                            Written              SHA-256       Netlist
=====  ==================================  ===================  ============  ====================================
Top    build/vihuela/final.odb             2026-12-25 21:39:28  35529c40197a  written from the database
Tile   build/vihuela_tile/final.odb        2026-12-25 20:36:29  8eb950d5901c  build/vihuela_tile/final.v
=====  ==================================  ===================  ============  ====================================

The extraction of the top and the four sessions (func and shift, each at SS
and FF) took 45 s in all. Every cell has a timing view, and every driver with
a load has extracted wires. The 1,296 unused carry outputs of the tiles'
adders are left out of that count, since their nets have no load.

2 Slack
=======

The worst slack and its total of each session are listed in the following
table, in ps.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      +16.0      0          +22.1     0
func   FF      +221.7     0          +5.6      0
shift  SS      -414.9     -12,119.0  -229.3    -43,909.6
shift  FF      +809.8     0          -123.9    -24,360.7
=====  ======  =========  =========  ========  ========

The functional mode passes at both corners. The shift mode fails, so the
target fails (section 4).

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
0      -88.7    -31.2    +396.1        +568.7        +272.6       +217.0
1      -55.1    -16.7    +431.4        +588.4        +246.3       +206.8
2      -77.1    -30.9    +407.3        +569.8        +262.7       +218.1
3      -65.9    -26.7    +391.1        +562.2        +225.4       +200.1
4      -61.4    -20.0    +424.4        +584.5        +248.0       +208.3
5      -58.1    -3.4     +381.5        +571.8        +205.2       +169.7
6      -83.2    -35.8    +399.5        +565.4        +269.3       +221.7
7      -95.4    -40.9    +387.3        +561.9        +279.2       +226.6
=====  =======  =======  ============  ============  ===========  ===========

The SRAM clock lags the registers in every group, by 55 to 95 ps at SS and 3
to 41 ps at FF, so it stays inside the 150 ps of lead permitted at SS and the
101 ps at FF. The
lag costs the bus setup slack, which still holds at least 381 ps.

4 Shift mode
============

Two groups of paths fail in shift, both in the top's own logic.

The path from ``scan_en`` through each tile's scan-out gate to ``scan_out``
takes 2.26 ns at SS against the 2 ns that the 4 ns port budgets leave of the
10 ns period. The top's ``scan_en`` passes about twenty repeaters, 1.5 ns, on
its way to tile 0::

    4000.0 4853.4 ^ input external delay
     100.8 6414.1 ^ rebuffer315/Y (BUFx3_ASAP7_75t_R)
      73.9 6954.2 ^ group[0].u_tile/scan_out_gate_15/Y (AND2x2_ASAP7_75t_R)
    -414.9   slack (VIOLATED)

Hold fails on the ring nodes' crossings. In shift both clock roots give
``scan_clk``, so a request or held field of a node's ring side reaches the
core side's register in the same cycle, and the ring side's tree arrives some
300 ps before the core side's::

       0.9  555.6 ^ group[4].u_node.request$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.1  864.3 ^ group[4].u_node.u_request_sync.u_first/CLK (DFFHQNx1_ASAP7_75t_R)
    -229.3   slack (VIOLATED)

The first path passes a tile only along its ``scan_en`` arc and the second
stays in the top, so the top's sign-off through the tile's views sees both.
The top's stages read the functional constraints alone, in which these
crossings have no hold check, so its hold repair never saw them. They are
left to the top's flow.

5 Before and after routing
==========================

While the top was being routed, the check ran on its global routes of
21:31:14 with estimated wires. The worst figures of both runs are listed in
the following table, in ps.

================================  ================  ==============
Figure                            Global routes     Routed
================================  ================  ==============
Setup WNS, func SS                -29.1             +16.0
Hold WNS, func SS / FF            -4.9 / -6.7       +22.1 / +5.6
Setup WNS, shift SS               -491.6            -414.9
Hold WNS, shift SS / FF           -274.1 / -166.6   -229.3 / -123.9
Largest lead, SS / FF             -67.2 / -23.5     -55.1 / -3.4
================================  ================  ==============

The tile's wires were also taken once from the SPEF of its whole sign-off run
in place of the router's extraction. Setup at func SS moved from +16.0 to
+13.6 ps, hold at FF from +5.6 to +4.9 ps, and no lead by more than 1.2 ps.

6 Not checked
=============

The lead is measured on the latest arrivals at both ends, which is the skew
of the trees at the corner. The early and late derates between the two clock
paths are judged by the hold check of the same paths, which passes on all
2,048 bits. The SRAM's clock-to-output comes from its typical-only view, with
the 10% derates of the constraints at every corner, so the bus figures are
estimates.
