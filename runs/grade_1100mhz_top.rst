.. ------------------------------------------------------------------------
.. grade_1100mhz_top.rst    Top of the 1,100 MHz grade, attempts and ECO
.. ------------------------------------------------------------------------

==========================================
Top of the 1,100 MHz grade: implementation
==========================================

1 Runs
======

The top of the grade was implemented again from its floorplan script by
``make grade-top`` (build/grade_1100mhz/vihuela), on the grade's tile views,
with synthesis and every stage timed at 909 ps. Three implementations and
a scripted ECO stage on the routed database were judged in turn, each from
the worst paths of the last (run grade_1100mhz_measure for release 1.1).
The router's own final report gives the figures of the following table
unless sign-off is named (ps).

==================================  ========  ========  ========  ==========  =========
Run                                 Setup SS  Hold SS   Hold FF   Hold cells  Instances
==================================  ========  ========  ========  ==========  =========
Release 1.1 at 909 ps               -41.7 *   +9.1 *    +3.6 *    3,478       52,792
1: release settings                 -48.5     +7.9      +1.0      3,925       54,113
2: reachable ends, late inputs      -32.7     +10.6     +3.5      4,165       53,069
3: review cases G1 and G2           +33.2 *   +1.1 *    -3.6 *    3,418       52,724
3 + ECO, hold margin 14             +33.2 *   +9.1 *    -2.2 *    4,007       53,313
3 + ECO, hold margin 20             +32.8 *   +18.2 *   +1.6 *    5,241       54,547
3 + ECO, final settings             +13.0 *   +22.8 *   +9.9 *    5,416       54,722
==================================  ========  ========  ========  ==========  =========

\* sign-off's timing (``--only timing`` or ``slack,electrical``), on its own
extraction.

Run 1 left the paths of the measurement in place: the credit flops into
``drain_ready`` (-48.5 ps), ``m_axis_tready`` and ``s_axis_tvalid`` into
the clock gates' enables (-35.7 and -30.9 ps) and the scan inputs into the
tiles (-19.0 ps). The router's repair stopped on the worst of them.

Run 2 let the repair go on with the ends within reach and let the tree wait
for late inputs, which brought the gate enables to -22.5 ps, while
``drain_ready`` stayed at -32.7 ps. The skew on purpose that the tree may
spend (45 ps) was not spent: the builder kept its reserve, and runs with it
set to 0 and 20 ps gave the same layout.

Run 3 added the two fixes of the design review (cases G1 and G2): the flow's
``scan_en`` budget follows the period, so the repair no longer saw some 200
false misses on the paths to ``scan_out``, and each ``drain_ready`` driver
went next to its credit flops with 1 to 8 buffers taken out of the path.
Setup then met in sign-off with +33.2 ps, and hold missed at FF on 18 fabric
read bits by up to 3.6 ps, where the router's extraction had read +5.1 ps::

    FAIL  slack        35 of 36 items passed, 216 s
            fail hold/func/FF: -0.003583 ns (at least 0), fabric_rdata[1999] to group[7].u_tile/frame_rdata[207]; 18 of 16910 endpoints miss, by 0.04191 ns in all

2 ECO stage
===========

The ECO stage (flow/grade/top_eco.tcl) runs the routed repair once more on
the routed top, and routes what it adds. A hold margin of 14 ps left two
beat counter bits at -2.2 ps. A margin of 20 ps passed sign-off, but flat
timing read -0.4 ps on the same bits, because it counts the stream budgets
from the mean of every register (case G3), and the router takes the
reference register at the slow corner. The stage therefore times the stream
inputs' hold 25 ps harder and repairs setup to a 15 ps margin, which left
room for the hold cells on those inputs::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 218 s
    figures: period_ns=0.909 setup_slack_ns=0.012951 hold_slack_ns=0.009937

    Mode   Corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated  (ps)
    func   SS             2.1        0.0      22.1       0.0            0
    func   FF           179.3        0.0       5.6       0.0            0
    shift  SS           313.8        0.0      22.1       0.0            0
    shift  FF           887.7        0.0       5.6       0.0            0
    PASS flat timing

The ECO added 1,998 hold cells to run 3's 3,418, so the grade's top holds
5,416 hold cells and 54,722 instances, against 3,478 and 52,792 in release
1.1. Flat setup at SS is +2.1 ps, on the stream inputs.

3 Clean build
=============

The layout above was reached stage by stage, with the ECO stage run from
run 3's routed database. ``make grade-top`` into an empty folder of the same
checkout (``GRADE=build/grade_1100mhz_clean``), at the committed settings,
built the grade's tile copy and the top from synthesis to GDS in 6 minutes
and gave the same DEF (sha256 ef53040641eb) and netlist, and a GDS equal in
every record but its time stamps.

4 Not run
=========

No whole sign-off ran on runs 1 and 2. The figures in this record come from
the router's reports and from sign-off's timing and flat timing on each
layout, not from whole runs; the grade's whole runs are recorded with the
release.
