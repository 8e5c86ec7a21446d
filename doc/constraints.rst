.. ------------------------------------------------------------------------
.. constraints.rst    Timing constraints of the tile
.. ------------------------------------------------------------------------

===================================
Vihuela-DFT tile timing constraints
===================================

1 Design
========

The tile ``vihuela_tile`` is timed by two constraint files,
constraints/vihuela_tile.func.sdc in functional mode and
constraints/vihuela_tile.shift.sdc in scan shift. Both are in ps and fF, as the
ASAP7 libraries are. The flow reads the functional file at every stage, and the
sign-off configuration reads both, each in its own mode.

Every port budget counts from the mean clock arrival at the tile's registers
(``at_mean_arrival``), where the top was to balance its own registers. Before
the clock tree is built the budgets count from the ideal clock edge. The top's
present tree clocks its registers 7 ps (FF) and 36 ps (SS) after the tiles'
registers, which the budgets below do not allow for at SS (design review,
case C2). The top's sign-off and flat timing check the real paths. The top's
figures that the budgets rest on are those of its limits and of the
specification: 400 ps at the fabric ports, 500 ps at its other functional
ports, 4 ns in shift, and the SRAM's read bus straight into the tile.

2 Clocks and modes
==================

The tile has one clock port, ``clk``. The clocks and the held inputs of the
two modes are listed in the following table.

=====================  ====================  ====================
Item                   ``func``              ``shift``
=====================  ====================  ====================
Clock on ``clk``       ``core_clk``          ``scan_clk``
Period                 1,000 ps              10,000 ps
Uncertainty            30 ps setup, 8 ps     30 ps setup, 8 ps
                       hold                  hold
``scan_en``            0, case analysis      Timed as an input
``rst``                Timed as an input     0, case analysis
=====================  ====================  ====================

Every cell and net delay is derated by 5% early and late
(``set_timing_derate`` 0.95 and 1.05). Every input, the clock included, is
driven by ``BUFx2_ASAP7_75t_R``. The frame outputs see 4 fF, the top's load
at its fabric pins, and every other output 10 fF. Outputs are held to a slew of
100 ps, because the top's wires begin at the pins.

The two case analyses are the only exceptions. ``scan_en`` is held at 0 in
functional mode because the top holds it there. ``rst`` is held at 0 in shift
because the top holds the tile's reset inactive while ``scan_mode`` is 1
(interface description, section 13). The flow leaves neither held, so that
shift paths are repaired too. It gives the paths from ``scan_en`` ten cycles
for setup, since the enable switches only at the shift clock's rate.

3 Port budgets
==============

The budgets are listed in the following table, as input and output delays in
ps against the mean clock arrival. For an input they are the earliest and the
latest change at the pin. For an output they are what the outside needs for
hold and for setup.

==================================  ========  ========  ========  ========
Ports                               In min    In max    Out min   Out max
==================================  ========  ========  ========  ========
``rst``, ``select``, ``stim_*``,    30        150       --        --
``reg_*`` inputs, ``drain_ready``
``reg_rdata``, ``drain_*``          --        --        -10       100
outputs, ``busy``
``expect_slice``                    46        260       --        --
``frame_*``                         10        450       10        450
``scan_*`` in ``func``              10        550       10        550
``scan_*`` in ``shift``             10        4,050     10        4,050
==================================  ========  ========  ========  ========

In ``shift`` the other ports keep their functional budgets, which the 10 ns
period covers many times.

3.1 Registers of the top
------------------------

The stimulus, the register port and the drain connect to registers of the top
that sit next to the tile's north edge. A ``DFFHQNx1_ASAP7_75t_R`` at SS has a
clock-to-output of 95 ps at a mid-table load, 100 ps with the late derate, and
a repeater and the wire to the pin take 50 ps, which gives the input maximum of
150 ps. At FF the same flop switches after 34 ps at its lightest load, 32 ps
with the early derate, so the input minimum is 30 ps.

An output reaches the top's register through the same 50 ps of wire and
repeater. The register's setup time is 23 ps at SS with the derate, and 27 ps
are left for the top's skew to that register, which gives the output maximum
of 100 ps. The register's hold time at FF is about 10 ps, so an output must
not change within 10 ps of the edge, which is an output minimum of -10 ps.

3.2 Expected slice
------------------

``expect_slice`` comes from the group's SRAM without a register at the top
(specification, section 10). The macro's clock-to-output is 218 ps in its
typical-only view. Such a view takes a 10% derate, so the path counts 196 ps
early and 240 ps late. The read bus runs from the SRAM's pin edge down into the
west half of the tile's north edge, and 20 ps are allowed for that wire, so the
input maximum is 260 ps.

The hold budget keeps the figure of the design review (finding R8): the SRAM
clock may lead the tile's expected register by at most 150 ps. The earliest change at the pins is
then 196 - 150 = 46 ps after the tile's mean clock arrival, which is the input
minimum. With the 8 ps hold uncertainty, 38 ps remain for the register's hold
time.

3.3 Frame interface
-------------------

The frame ports reach the top's fabric pins through the top's port buffers.
The top gives them 400 ps outside (interface description, section 5). A
``BUFx4_ASAP7_75t_R`` at SS drives the pin and its wire in about 45 ps, 47 ps
with the derate, and 50 ps are counted for buffer and wire, so both maxima are
450 ps. At FF the buffer delays by at least 17 ps, of which 10 ps are counted
as the minima.

3.4 Scan ports
--------------

The scan ports also pass the top's port buffers, so they take the top's budget
plus 50 ps: 500 ps in functional mode gives 550 ps, and 4 ns in shift gives
4,050 ps. Their minima are 10 ps, as for the frame ports.

4 Expected slice at FF
======================

The SRAM's view is typical only, so at FF its real clock-to-output is faster
than the 196 ps that the early derate gives (design review, finding S3). The FF hold budget therefore
scales the macro's minimum clock-to-output, 218 ps, by the kit's FF-to-TT cell
delay ratio. The ratio is measured from the kit's RVT Liberty tables by
flow/tile/delay_ratio.py, as FF over TT, with the results in the following
table.

========================  =====  ============  ======
Cell                      Edge   Table centre  Lowest
========================  =====  ============  ======
``BUFx2_ASAP7_75t_R``     rise   0.722         0.670
``BUFx2_ASAP7_75t_R``     fall   0.747         0.716
``DFFHQNx1_ASAP7_75t_R``  rise   0.713         0.673
``DFFHQNx1_ASAP7_75t_R``  fall   0.714         0.687
========================  =====  ============  ======

A memory read behaves like a flop's clock-to-output, so the flop's lowest ratio
over its whole table, 0.673, is taken. The macro's clock-to-output at FF is then
218 x 0.673 = 147 ps.

The tile keeps one hold budget at every corner, the input minimum of 46 ps of
section 3.2. At FF that budget is met only while the SRAM clock leads the
tile's expected register by at most 147 - 46 = 101 ps. The leads permitted to
the top are listed in the following table.

======  ==============================  ==============
Corner  SRAM clock-to-output, earliest  Lead permitted
======  ==============================  ==============
SS, TT  196 ps                          150 ps
FF      147 ps                          101 ps
======  ==============================  ==============

Where the top's tree leads by more than 101 ps at FF, hold delay goes on the
read bus at the top, so that the tile's pins still see the 46 ps.

5 Views for the top
===================

The abstract LEF and the Liberty views of the routed tile are written by
``make views-tile``, one corner (SS, TT, FF) in each session, from a copy of
the functional constraints without ``set_driving_cell``, so that no arc of a
view counts the clock port's driver. The wires are extracted and the clock is
propagated through the tile's tree, so that each view gives the tile's own
insertion delay as its clock tree path and the pulse width that the tree's
edges need at ``clk``.

6 The 1,100 MHz grade
=====================

The SoC's fast bin runs ``core_clk`` at 1,100 MHz. The grade is release 1.1's
function timed at a period of 909 ps, with every other constraint unchanged.

6.1 Constraints
---------------

The grade's constraint files are written from the 1.0 GHz files by
``make grade-sdc`` (flow/grade/grade_sdc.py), which changes only the lines
listed in the following table.

==================================  ============  ============
Item                                1.0 GHz       1,100 MHz
==================================  ============  ============
``core_clk`` period                 1,000 ps      909 ps
Ring and core crossings, max delay  1,000 ps      909 ps
Outside resets, max delay           1,000 ps      909 ps
==================================  ============  ============

The port budgets are absolute. The top's 500 ps at the stream ports, 400 ps
at the fabric ports and 5 ns at the ring ports are the specification's, and
the tile's budgets of section 3 are built from cell delays, wire and the
SRAM's clock-to-output, none of which follows the period. Uncertainty,
derates, drivers, loads, ``scan_clk`` and the shift mode stay as they are.
The flow times ``scan_en`` over ten ``core_clk`` cycles with an input budget
that leaves 2.5 ns for the path through a tile and the 500 ps output budget
of ``scan_out``, as the 10 ns shift period does: 7.5 ns at 1.0 GHz and
6.59 ns at the grade. A fixed 7.5 ns would have left only 1.59 ns, and every
stage of the grade would have seen some 200 false misses of about 394 ps on
the paths to ``scan_out`` (design review, case G1).

Hold does not depend on the period, so the SRAM read bus keeps its lead
limits of section 4 (150 ps at SS and TT, 101 ps at FF). Its setup window
shrinks by 91 ps. The tile keeps 619 ps from ``expect_slice`` to its
registers (909 - 260 - 30).

6.2 Release 1.1 at the grade
----------------------------

The routed layouts of release 1.1 were timed against the grade's
constraints by a timing-only sign-off run of each level and by flat timing
(run grade_1100mhz_measure). The tile meets the grade as it stands, with
+102.4 ps of setup at SS and +4.8 ps of hold at FF. The top misses setup at
SS on 60 of its 17,146 endpoints, and holds at every corner. The failing
endpoints of the top are sorted by class in the following table
(flow/grade/endpoint_classes.py).

=========================================  =========  ========  ========
Class                                      Endpoints  Worst ps  Total ps
=========================================  =========  ========  ========
Stream inputs into clock-gate enables      16         -41.7     -214.0
and counters
Top registers into a tile's input          1          -25.8     -25.8
Scan inputs in functional mode             43         -23.8     -320.6
Fabric ports, SRAM read buses, ring        0          --        --
crossings, tile internals, shift mode
=========================================  =========  ========  ========

Flat timing across both levels misses by -29.1 ps at SS on
``s_axis_tready`` and by -23.4 ps from the fail collector's credit
registers through ``drain_ready`` into a tile's fail-log read select. Flat
hold is +0.9 ps at SS and +4.7 ps at FF, and the SRAM read buses keep 339 to
359 ps of setup.

6.3 What each class needs
-------------------------

``m_axis_tready`` and ``s_axis_tvalid`` pass three to four gates into the
enables of the fail collector's and the stream input's clock gates, and into
the beat counter. The gates sit near the root of the register tree, so their
clock arrives about 185 ps before the reference register's at SS, and the
gate's enable needs 66 ps of setup. That leaves 909 - 500 - 30 - 66 - 185 =
128 ps for the port buffer and the gates, which took 170 ps in release 1.1.
A beat moves at the edge where valid and ready are both 1, so taking the
port into a register first would need a skid buffer, which is an RTL change.
The fixes are taken in this order: the enable logic sized and placed next to
the gates, then a tree that waits for these late inputs and may skew the
gates' clocks later, and the RTL change last. At 1.0 GHz these paths had
more slack than the flow's 40 ps setup margin, so the flow never worked on
them.

The tile's 150 ps input budget on ``drain_ready`` counts a register next to
the pin. The pin is driven by the OR of the two credit flops, and the OR's
net also runs to the collector's queue at the centre, which drew the OR and
a chain of buffers away from the pin. The top took 255 ps from the credit
flop's clock to the pin at SS, and its 114 ps edge cost the tile's input
buffer another 50 ps. The scan inputs took 92 ps from the port to the
tiles' ``scan_in`` pins against the 50 ps that the 550 ps and 500 ps budgets
leave. At 1.0 GHz the tile's own slack hid both overruns (design review,
case G2). The OR therefore goes next to the credit flops, with the far loads
behind a buffer of their own, and the scan inputs need repeaters sized for
the grade.

Flat timing and the top's sign-off count the stream budgets from different
references: the mean of every register at SS (658 ps), and the mean of the
top's own registers (681 ps). The top's registers came 24 ps after the
tiles' registers at SS and 1 ps before them at FF in release 1.1. So
``s_axis_tready`` fails only flat and the beat counter only at the top, and
both checks must pass (design review, case G3).

6.4 Plan of each level
----------------------

The tile needs no change. The grade's tile is release 1.1's routed tile,
whose reports and timing views are written again from the grade's
constraints.

The top is implemented again from its floorplan script, with the same
outline, macro places, pins, grid, scan plan and clock structure, and with
synthesis and every stage timed against 909 ps. A timing ECO on the routed
top of release 1.1 would size cells in place among its 3,478 hold cells and
fixed wires, while the failing paths need their cells placed next to the
clock gates and the tile pins, which only placement can do. The grade's
steps beyond the release's flow are listed in the following table.

=====================================  =====================================
Step                                   Setting
=====================================  =====================================
``drain_ready`` drivers                Next to the credit flops, far loads
                                       behind a buffer (flow/grade/
                                       top_place.tcl)
Repair when some ends cannot meet      Goes on with the ends within reach
Clock tree                             May wait for late inputs, with a
                                       bounded skew on purpose
``scan_en`` budget in the flow         10 periods less 2.5 ns
=====================================  =====================================

What the new implementation leaves is fixed by a scripted ECO stage on its
routed database (flow/grade/top_eco.tcl). It runs the routed repair again
with a hold margin of 20 ps and a setup margin of 15 ps, and times the
stream inputs' hold 25 ps harder, since the router takes the budgets'
reference register at the slow corner and flat timing counts them from the
mean of every register. An RTL change is made only where a report shows
that no layout can close a path, and none was needed. The implementations
and the ECO are recorded in run grade_1100mhz_top.
