.. ------------------------------------------------------------------------
.. vihuela_repair.rst    Release 1.5: the top's two repairs, laid out again
.. ------------------------------------------------------------------------

=================================================
Release 1.5: ring read under reset, tile CLEAR
=================================================

1 Faults and repairs
====================

Two faults of the top's RTL lie in every earlier release. Both are mended
by eco/repair_rtl.patch, applied after ECO 1's, ECO 2's and the power
patch in build/repair/src (``make repair-sources``).

A ring node's ``read_hold`` was loaded by a clock gate enabled by
``(active & (step == 2'd2)) | target_rst``, so a core reset reloaded it
with the register's reset value after the read had been performed. When
the ring side saw the acknowledge one edge before the target's reset, it
answered ``DONE`` with 0 (Vihuela-DFT interface description, sections 8.1
and 8.2). ``read_hold`` has no reset, and its gate now has no reset term.

Each group of the fail collector took beats from its tile whenever it held
a credit, so with the last beats of one record waiting in the queue and
the output buffer it took the first beat of the next record, which the
tile must then finish. A tile ``CLEAR`` then let that record out too
(sections 3, 7.1 and 14). A group now takes no beat from the edge that
takes a record's last beat from its tile until the edge after that beat
leaves on ``m_axis``. ``last_hot`` names the group whose last beat was sent,
which leaves before another record's last beat is sent, since a record has
five beats and the output buffer holds two, and ``record_sent`` clears the
group's ``closing`` flop. ``drain_ready`` is registered from the next
credits and ``closing`` in one flop (section 3 of this record).

2 Tests
=======

eco/repair_top_bench.patch adds two runs to the top testbench, after the
locked patches. ``read_reset`` writes 0xA5A5 to every tile's ``SEED0`` and
to ``FRAME_BASE``, reads all nine back in one batch so that the nine read
headers reach their nodes 10 ns apart, and drives a 60 ns core reset 0 to
140 ns after node 8 takes its read, in 1 ns steps. Every node sees every
offset from 0 to 60 ns after its own take, and must answer ``DROPPED`` or
``DONE`` with 0xA5A5. ``clear_drain`` runs group 2 alone with every word
failing, holds ``m_axis_tready`` at 0 from the compare's start, lets exactly
0 to 6 beats leave, writes ``CLEAR`` to tile 2 and then releases the
output. Only the record with a beat on ``m_axis`` may finish, and the test
checks the beats, records, ``LOG_COUNT``, ``RECORD_COUNT`` and every tile
register. The bench holds at most 12 runs, so the two join the ``gaps`` and
``two_groups`` runs.

The bench check of signoff/vihuela_repair.toml on the RTL before the repair
(designs/vihuela_repair_unmended.json, the power patch's RTL with the
repair's testbench) failed those two runs and passed the other ten::

    FAIL  bench        15 of 17 items passed, 111 s
            fail run/test=gaps,clear_drain,seed=7: BENCH FAIL tb @57448300: tile 2 CLEAR in a drain
            after 2 beats: group 2 sends 8 beats in 2 records after it, expected 3, the rest of the record under way
            fail run/test=two_groups,read_reset,seed=9: BENCH FAIL tb @152391500: node 0: a core reset
            after the node takes a read of register 04 holding a5a5 gives 27 to 44 ns DONE with 0000,
            where DROPPED or DONE with a5a5 is expected

The same failures were seen for 3 and 4 beats, for nodes 1 to 7 at 27 to
44 ns and for node 8 at 29 to 46 ns. Counted from the node's take, these
windows lie about 10 ns later than the 18 to 34 ns first estimated for the
fault, so the sweep runs to 60 ns for every node. On the repaired RTL every
run passes, the whole list included (section 4).

3 Layout
========

Release 1.5's top is implemented again by the top's own rules (``make
repair``) from release 1.0's floorplan script, outline, macro places, pins,
grid and scan plan, on the repaired RTL and release 1.4's spare tile, and
the spare clusters are placed on it again. The tile is release 1.4's. The
following table gives each layout of the top, with the router's figures on
its extraction at SS (setup) and FF (hold), before the spares.

========  ===========================================  =========  ==========  ===========  =========  ==========
Layout    Change                                       Setup SS   Hold FF     Flat hold    Instances  Hold cells
========  ===========================================  =========  ==========  ===========  =========  ==========
A         ``drain_ready`` = credits AND ``~closing``    -78.0 ps   +5.1 ps     not run      54,989     --
B         ``drain_ready`` from one flop, no ECO         +31.0 ps   -1.0 ps     not run      51,054     1,735
C         B with an ECO stage at a 20 ps hold margin    +30.8 ps   +13.9 ps    not run      54,923     --
D         ECO at 8 ps                                   +30.3 ps   +2.0 ps     not run      51,466     --
E         ECO at 12 ps                                  +30.5 ps   +6.0 ps     -0.6 ps      52,611     --
F         ECO at 12 ps, fabric inputs 6 ps harder       +30.5 ps   +9.6 ps     +2.9 ps      53,431     4,112
G         ECO at 8 ps, fabric inputs 10 ps harder       +30.3 ps   +8.1 ps     +3.0 ps      53,010     3,691
========  ===========================================  =========  ==========  ===========  =========  ==========

In A, the AND after the credit flops drew them and a chain of buffers away
from the tiles, and five groups' ``drain_ready`` missed setup, the worst
by 78.0 ps::

    Startpoint: u_collector.queue[0].credits[1]$_DFFE_PP_
    Endpoint: group[0].u_tile (rising edge-triggered flip-flop clocked by core_clk)
                                 -78.0   slack (VIOLATED)

B registers ``drain_ready`` in one flop from the next credits and
``closing``, with the same value at every edge. The router's repair had
aimed at +5 ps of hold, and B read -1.0 ps on fabric read bits into group
5's tile, so an ECO stage on the routed database (flow/repair/top_eco.tcl)
repairs hold once more and routes what it adds. At 12 ps (E) the top's own
sign-off read +37.0 ps of setup and +6.0 ps of hold in a partial run, but
flat timing read -0.6 ps of hold at FF from ``fabric_rdata[1617]`` into
``group[6].u_tile/u_comparator.raw_error[81]``, which the router read at
+6.0 ps on the tile's view. F and G time the fabric inputs' hold harder in
the ECO session, as the 1,100 MHz grade does for the stream inputs. F's
12 ps margin also buffered the top's own paths and took the top to 4,112
hold cells, over its target of 4,000, so G takes 8 ps, with the fabric
inputs 10 ps harder. G is release 1.5's top (DEF f264b59061f8 before the
spares, commit 3b58723), and only G is what ``make repair`` builds. The hold cells of C, D and E were not counted.

Release 1.3's spare grid left 12 cells of the new placement beyond 50 um:
stream-input flops against the north edge, 50.2 um from a cluster, and
repair buffers at the east end of the band above tile 7, 51.7 um away,
where the first row's points on the channels leave no cluster. The third
row is now 3 um higher, and one cluster more stands at the band's east
end::

    plan: 62 clusters, 930 spares, 2.56% of 36267 logic cells, reach 47.6 um, 0 cells beyond 50 um, 585 fill cells give way
    spares: 930 spares and 62 tie nets, 0 DRC markers, 0 wiring faults, 0 antenna violations
    PASS spare clusters complete, within reach and share

The routed top is drawn in runs/vihuela_repair_routed.png (``make
repair-picture``).

4 Sign-off and checks
=====================

Release 1.5's layout was signed off in the main build. The tile is release
1.4's, whose whole run of signoff/vihuela_tile_power.toml passed again on
its rebuilt layout (DEF a5cc5b58dba8)::

    SIGNOFF PASS vihuela_tile_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's first whole run of signoff/vihuela_repair.toml, with the tile's
report and ``--record``, which wrote the top's row of runs/signoff.csv,
passed::

    PASS  frozen       4 of 4 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 760 s
    PASS  bench        17 of 17 items passed, 826 s
    PASS  gatesim      24 of 24 items passed, 2362 s
    PASS  mutants      2 of 2 items passed, 3584 s
    PASS  drc          3 of 3 items passed, 4343 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vihuela_repair: 30 passed; not applicable: antenna, rebuilt, faults, record

Coverage was 100% of lines (788 of 788) and 99.7% of branches (340 of 341,
the ``else`` at ring_node.sv line 234 missed), and the mutant draw caught
30 of 30 and 20 of 20. The project's checks then ran on the same netlists
(``make repair-checks``), and ``make repair-breakdown`` broke the power
down. The following table compares release 1.5 with release 1.4, whose
figures are those of run vihuela_power_signoff.

==================================  ==========================  ==========================
Figure                              Release 1.4                 Release 1.5
==================================  ==========================  ==========================
Top setup, hold (sign-off)          +12.3, +3.6 ps              +36.8, +5.3 ps
Flat func SS setup, hold            +29.3, +1.3 ps              +34.4, +7.5 ps
Flat func FF hold                   +3.4 ps                     +3.0 ps
Scan shift                          24 of 24, 210 of 210        24 of 24, 210 of 210
Gated flops, SLVT                   99.8%, 97.4%; 0%            99.8%, 97.4%; 0%
BIST cases                          clean, low, high, running   clean, low, high, running
Full-load cells (TT)                66.11 mW                    66.57 mW
One tile, idle (cells)              17.95, 1.62 mW              18.50, 1.71 mW
Top's cells at full load            11.14 mW                    11.58 mW
Idle and one-tile ratios            2.5%, 22.7%                 2.6%, 23.0%
Top at full load, SRAM model        --                          131.1 mW
Top drop VDD, VSS                   0.968% worst                0.734%, 0.968%
Hierarchy at 1.25 times full load   1.37%, 1.66%                1.37%, 1.66%
Top instances (with spares)         53,707                      53,940
Top hold cells                      3,478                       3,691
Top spares, reach                   915, 49.1 um                930, 47.6 um
==================================  ==========================  ==========================

The hold-cell count of release 1.4 is the ECO 2 top's, which kept release
1.0's. ``make handoff-1.5`` then collected release 1.5's views. Its
constraints read without a message in plain OpenSTA, which gave the top
+32.2 ps of setup at SS on the router's extraction and +37.8 ps on
sign-off's, and +5.1 ps of hold at FF on sign-off's, and the chain trace
matched the scan stitch's lists::

    scan chains of vihuela: 210 chains, 78827 flops, longest 386, 9 inverted

5 Not run or open
=================

- The power target of release 1.4 stays missed: the new top takes 0.43 mW
  more at full load than the ECO 2 top, and the one-tile power is 18.50 mW
  against release 1.3's 17.72 mW. Both stand in signoff/pending. The
  breakdown gives the top's classes but not the cause of the rise, since
  the ECO 2 top's classes were not broken down again on this build.
- ``read_reset`` takes every core reset 0.2 ns before a core edge, at one
  phase, and every read returns 0xA5A5, so a fault that returns a stale
  earlier read of the same register would pass it. ``clear_drain`` runs
  group 2 alone, so the other groups' queues are not exercised by it, and
  after 0 or 5 beats it decides the record under way by ``m_axis_tvalid``
  at the ``CLEAR``, since the ports do not show the collector's take. Its
  ``LOG_COUNT`` check passed on the faulty RTL too, so only the records
  that follow catch the fault. Some of its checks were never seen to fail:
  the write outcome, ``m_axis_tvalid`` changing during the ``CLEAR``, a
  gap inside a record, and ``STATUS`` after the ``CLEAR``.
- For a reset before the node takes the read, which only the nodes served
  later in the batch see, ``read_reset`` also accepts ``DONE`` with 0.
- The landing checks run no mutant check on the delivered top's sources
  (signoff/pending). The whole run above ran it.
- At commit 360cd40, ``make repair`` with ``REPAIR_ECO`` empty gives B,
  and with ``REPAIR_ECO_HOLD_MARGIN`` at 20, 8 or 12 gives C, D or E. A's
  RTL and F's fabric setting were never committed.
- Sign-off's DRC drew 388 of the top's 1,938 windows.
