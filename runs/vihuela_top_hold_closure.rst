.. ------------------------------------------------------------------------
.. vihuela_top_hold_closure.rst    Hold cells of the top, fixed in its clock plan
.. ------------------------------------------------------------------------

===========================================
Top run: hold cells fixed in the clock plan
===========================================

1 Run
=====

The routed top of commit 230b4c0 held 19,740 hold cells among its 69,379
instances (run vihuela_top_signoff). This run found their causes and moved the
fixes into the clock tree stage of the top's flow. Each idea was judged at the
clock tree and global route stages from the table of hold cells by endpoint
group that ``make cts-top`` and ``make groute-top`` now write
(flow/top/hold_cells.tcl), with the stage's setup and hold slack and the SRAM
clock lead at SS and FF. The final flow is that of commit 48aaa3e, run with
``make route-top`` at 4 threads from the floorplan, in about 3 minutes to GDS.

A hold cell is any cell that hold repair inserted and any of the kit's delay
cells (``HB1xp67`` to ``HB4xp67``), port buffers that repair resized to a delay
cell included. Each is counted once, in the first of the following groups that
one of the endpoints of its fan-out cone falls in: the fabric read bits into the
tiles' ``frame_rdata`` pins, the SRAMs' input pins, crossings between
``core_clk`` and ``ring_clk`` registers (paths of one clock in shift), the
tiles' other inputs, output ports, and the rest.

2 Causes
========

The first layout's hold cells fell into the groups of the following table
(count of the routed layout of commit 230b4c0).

============================  ======
Group                         Cells
============================  ======
Fabric read bits              6,269
SRAM input pins               2,664
Ring and core crossings       1,285
Other tile inputs             224
Output ports (frame writes)   6,402
Rest                          2,896
Total                         19,740
============================  ======

Five causes were found.

- The tiles' registers were clocked 35 to 50 ps after the mean of the top's
  registers, from which the port budgets count, and the tree builder left the
  eight tiles' clock pins 25 to 45 ps apart. The read bits (launched at the
  reference register's early arrival, captured at the tile's late arrival) and
  the frame write ports (launched at a tile's early arrival, captured at the
  reference register's late arrival) then both missed hold at FF before
  repair, by 41.7 and 4.8 ps. No single shift of the tiles could meet both,
  since the 5% derates on some 450 ps (FF) of insertion on both sides, the
  tiles' own tree spread in their views and the spread among the tiles took
  more than the window that the two paths leave.
- The SRAM clock gates were sinks of the register tree with their SRAMs taken
  off, so the builder placed each gate's clock pin at the registers' arrival,
  and the gate's own delay made the SRAM clock lag the registers that launch
  into it by 55 to 126 ps at SS and 16 to 71 ps at FF. Each address, data,
  write and enable pin then needed that lag plus the macro's 50 ps of hold.
- The router's hold repair also pads ends that meet the hold margin narrowly.
  In one global route stage it found 26 ends that missed hold by 18.7 ps in
  all, and inserted 8,201 cells, most of them on frame write ports that held
  11 ps before the repair::

      [INFO RSZ-0046] Found 26 endpoints with hold violations.
          final |     458 |    8201 |            0 |    +0.6% |   8.612 |   0.000 | group\[2\].u_node.u_target_sync.u_second/D
      [INFO RSZ-0032] Inserted 8201 hold buffers.

- The router's timer checks an output's hold against the reference
  register's late clock arrival, less the common clock path, while sign-off's
  timer takes the reference register's early arrival. On the frame outputs the
  flow therefore read 45 to 52 ps less hold slack at FF than sign-off did (for
  example +19.6 against +64.9 ps on the same layout), so it stopped delaying
  the register tree while the read bits still missed by 25 to 45 ps.
- The credit flops that drive each tile's ``drain_ready`` were placed at the
  queues in the centre, up to 500 um from their tile, although the collector
  keeps them beside the tile. Once the register tree was delayed towards the
  tiles, these paths set the top's setup slack (-0.5 ps at SS with eight
  delays).

3 Changes
=========

The clock tree stage now builds the clocks as follows.

- The two clock muxes are ``AO22x2`` LVT cells, held from resizing, and the
  clock ports' buffers are ``BUFx6f`` LVT cells. The smallest mux drove the
  tree roots with a slew of 140 ps at SS.
- The tree buffers are LVT, which took the top's register latency from 839 to
  680 ps at SS on the same placement.
- The SRAMs stay on the register tree behind their clock gates while it is
  built, so each SRAM clock pin is balanced with the registers that launch into
  it.
- The eight tiles' clock pins are taken off while the register tree is built,
  and get a tree of their own from the core clock mux, with a skew bound of
  5 ps. Their pins then arrive within 0.5 ps of each other.
- RVT buffers between the mux and the register tree delay the top's registers
  towards the tiles' registers until the frame write ports are about to fall
  under 12 ps of hold on placement wires. The global route stage repeats that
  on its routed wires with a floor of 6 ps, before any hold repair. The read
  bits bind at SS and the write ports at FF, and RVT delay grows 1.87 times
  from FF to SS against 1.73 times for the LVT tile tree, so each step gains
  the read bits more than it costs the write ports.
- The flow's hold budget for the frame outputs gives back the reference
  register's spread of clock arrival beyond the core clock mux (38 to 51 ps,
  taken at the corner where it is least), so that the flow reads their hold as
  sign-off does.
- The register tree is delayed until the mean of the top's registers meets
  the tiles' registers at FF (each tile's clock pin plus the mean of its
  view's tree paths), on placement wires at the clock tree stage and again on
  routed wires at global route, unless the next buffer would take the frame
  write ports under 12 ps (clock tree stage) or 6 ps (global route) of hold.
  Each read bit then takes one delay cell.
- The setup margin of the repairs is 40 ps, since hold repair may spend setup
  down to it, and with 20 ps it had put two delay cells on the shared net of
  a BIST pattern select that fans out to 256 SRAM data pins.
- Hold is repaired first at global route, after the last delay is set, and
  the router's hold repair pads only the ends that miss the margin, at global
  route and on extracted wires.
- Each group's credit flops and their clock gate are placed beside the tile's
  ``drain_ready`` pin.
- The core leaves out the row along each pin edge of the die, whose rail the
  M5 pins had left with a third of its vias (the IR drop record is in run
  vihuela_top_signoff).

4 Attempts
==========

The ideas were tried one after another at the clock tree stage, each on the
placement of its day, and the better ones were taken to global route. The
hold cells of each trial are listed in the following table. Before the last
change hold was still repaired at the clock tree stage too.

====================================================  ==========  ============  =======
Trial                                                 Clock tree  Global route  Final
====================================================  ==========  ============  =======
Flow of commit 230b4c0                                6,078       16,127        19,740
LVT tree buffers                                      5,325       --            --
Own tile tree, register tree delayed to balance       7,088       --            --
both paths, SRAMs still off the tree
SRAMs on the tree, write ports kept 8 ps and more      6,001       14,661        --
Hold repair pads only the ends that miss              3,154       3,356         3,379
Same on a new placement (LVT clock port buffers)      4,083       4,237         4,243
Delays set again at global route, hold from there on  --          5,499         5,558
Delays in RVT (commit eafccd9)                        --          3,833         3,890
Rows kept off the pin edges, grid offsets kept        --          4,332         4,404
Frame outputs' hold read as sign-off reads it,        --          1,436         1,496
register tree delayed until the read bits meet hold
Same, stopped 5 ps short of the read bits             --          --            1,784
Credit flops beside their tiles (commit 7454e6d)      --          1,615         2,480
Same with LVT register tree delays                    --          2,133         3,179
Top's registers meet the tiles' registers at FF       --          3,408         3,479
Same on the average of FF and SS                      --          --            4,397
At FF, setup margin 40 ps (commit 48aaa3e)            --          3,400         3,478
====================================================  ==========  ============  =======

In the router's own reading of the frame outputs, the window that the read
bits and the write ports share moved by up to 25 ps from one placement to the
next, and again between the clock tree and global route stages, so the count
swung between 3,890 and 4,404 with no change of plan. Read as sign-off reads
the outputs, the window holds both with room, and the register tree can be
delayed until the read bits meet hold. With nine delays that left +2.5 ps of
setup at SS (1,496 hold cells), and with eight -0.5 ps (1,784), both on the
credit paths into the tiles, which the credit flops' placement then mended.
Three more trials were judged and dropped: a slew aim of 1.8 times for the
tile tree (it met the window at the clock tree stage but missed the write
ports by 4 ps at global route), an RVT register tree (it needed no delays but
missed setup by 15.5 ps at global route), and the ring clock mux fed from the
core register tree in shift, which took only 55 cells off the crossings.
The layout of commit 7454e6d (2,480 hold cells, +32.2 ps of setup) passed
sign-off's slack, clock and electrical checks, but failed the project's own
flat timing across both levels, by -12.8 ps of hold at FF and -29.8 ps at SS
on the fabric read bits. Read flat, the mean that the port budgets count from
takes in the tiles' 74,000 registers, and the tiles' registers then came 22
to 69 ps (FF to SS) before the top's. The read bits' hold cells had been sized
against the later mean of the top's own registers. The register tree is
therefore delayed only until the two means meet at FF, which leaves the read
bits one delay cell each, and flat and hierarchical timing then agree. Meeting
them on the average of FF and SS gave 4,397 hold cells, and meeting them at FF
with a setup margin of 20 ps left +21.1 ps of setup at SS.
LVT delays on the register tree, suggested by the review of the new plan
since both sides now bind at FF, took nine delays and left 17.7 ps of setup at
SS on a scan port path, so the delays stay RVT. The same review found the
flow's credit on the frame outputs up to 6.7 ps above sign-off's, so the
credit now keeps 5 ps in hand; the layout did not change.

5 Before and after
==================

The figures of the final stage, on extracted wires in the flow's own timing,
are listed in the following table.

====================================  ======================  ======================
Figure                                Commit 230b4c0          Commit 48aaa3e
====================================  ======================  ======================
Hold cells                            19,740                  3,478
Fabric read bits                      6,269                   2,052
SRAM input pins                       2,664                   27
Ring and core crossings               1,285                   667
Other tile inputs                     224                     12
Output ports                          6,402                   0
Rest                                  2,896                   720
Instances (taps, no fill)             69,379                  52,792
Tap cells                             16,777                  16,727
Setup slack at SS                     +17.3 ps                +51.4 ps
Hold slack at SS                      +29.8 ps                +11.6 ps
Hold slack at FF                      +9.2 ps                 +0.5 ps
SRAM clock lead at SS (limit 150)     -135.7 to -64.5 ps      -33.3 to -12.3 ps
SRAM clock lead at FF (limit 101)     -78.4 to -24.2 ps       -8.9 to +9.6 ps
Read bus hold at SS and FF            +221.7 and +192.9 ps    +167.3 and +156.0 ps
Mean register latency at SS           785.0 ps                680.7 ps
Register clock skew at SS             58.5 ps                 44.6 ps
Clock pin slew at TT                  25.2 ps (sign-off)      28.3 ps
====================================  ======================  ======================

A negative lead is a lag. The SRAM clocks are balanced with the registers that
launch into them, and their address and data pins need 27 hold cells in all.
At global route the top's registers came 7.4 ps (FF) and 35.9 ps (SS) after
the tiles' registers. With the block's eight routed tiles of 26,153 instances,
the block holds 262,016 instances against 278,603 before.

6 Not checked
=============

Each fabric read bit keeps one delay cell (2,052 in all), since the window
that the read bits and the write ports share is narrower than the spread of
the two clock trees and the tile's own tree (243 to 285 ps at SS in its view).
The crossings between the ring and core trees in shift keep 667 cells, since
the two trees share only the clock port and the muxes. The flow's hold slack
at FF is +0.5 ps, which rests on the flow's extraction agreeing with
sign-off's. The top's registers come 36 ps after the tiles' registers at SS,
which the tile's port budgets do not allow for (design review, case C2).
