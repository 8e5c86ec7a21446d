.. ------------------------------------------------------------------------
.. design_review.rst    Design review findings and their fixes
.. ------------------------------------------------------------------------

=========================
Vihuela-DFT design review
=========================

1 Findings
==========

Before any design work the plan was reviewed against the requirements by
engineers who had no part in it, working concrete cases through it step by
step and reporting only the faults they could show (R1 to R8). A second
reading of the plan gave six more cases (S1 to S6), and the findings with
their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``s_axis_tvalid`` drops for one cycle during a compare, as AXI4-Stream
       allows. The strobes and the ring generator step without the missing
       word, so the rest of the session miscompares on a good part.
     - High
     - Every word carries a valid bit through the compare pipeline. Strobes,
       SRAM reads, generator steps and delay-line entries are made only for
       valid words, and a gap is a bubble.
     - Top testbench stream gaps, tile testbench decompressed stream
   * - R2
     - A core reset from a random state clears the tile enables at its first
       edge, the root gates close, and the synchronous reset never reaches the
       tiles. ``fabric_we`` and the fail-log valid bits stay random.
     - High
     - The synchronized reset of each domain is in every clock-gate enable, and
       each reset's minimum length covers its synchronizer, pipeline and
       handshakes.
     - Four-state simulation, top testbench resets from a random start and in
       mid-traffic
   * - R3
     - A tile's masks, seed and read latency are written over the ring before
       its session while it is not selected. Its registers get no clock, the
       writes are lost and every slice miscompares, and its results cannot be
       read after the session.
     - High
     - The root gate is also enabled while a register access is in flight and
       while the pipeline or fail log holds data.
     - Tile testbench registers outside a session, top testbench back-to-back
       ring writes
   * - R4
     - The ring has no back-pressure, so a second write to a node whose
       crossing is still busy is lost or overwrites the first. An access taken
       during a core reset alone takes effect after the release.
     - Medium
     - Each node holds one access and answers ``BUSY`` while it is busy, and the
       master retries. An access that meets a reset of its target is
       ``DROPPED``.
     - Top testbench back-to-back ring writes, resets in each cycle of a ring
       transfer
   * - R5
     - ``core_rst_n`` falls just before an edge while a beat is offered.
       ``s_axis_tready`` is still 1 at that edge, and the beat is taken and then
       lost in the reset.
     - Medium
     - Replaced by the fix of S2. A beat taken at edge *A* or *A* + 1 is
       discarded by the reset, and no beat is taken from *A* + 2 on.
     - Top testbench resets between edges
   * - R6
     - Two tiles fail the same slice of one frame with the same frame type. The
       records differ only in their error vectors, and the drain order does not
       tell the groups apart.
     - Medium
     - A record is five beats with ``tlast`` on the fifth and carries the 3-bit
       group number.
     - Top testbench fails in two groups on one frame
   * - R7
     - The top's port buffers, flops, BIST checkers and SRAM hold buffers
       already exceed the 15,000 instances of the requirements, and the block
       lands near 210,000.
     - Medium
     - The estimates are corrected to about 25,000 for the top and 210,000 for
       the block. ``FAIL_LOG_DEPTH`` is still set for the tile's 23,000, and
       neither level is padded or cut.
     - Cell counts of the first synthesis and placement in runs/
   * - R8
     - The SRAM clock is balanced to the tile's clock pin. The tile's own
       insertion delay becomes lead, and hold fails by 25 to 180 ps on all
       2,048 read bus bits, with 4,000 to 12,000 buffers to repair it.
     - High
     - The SRAM clock pins are balanced with the top's registers on the
       register tree, not with the tiles' clock pins, and the SRAM clock may
       lead by at most 150 ps at SS (specification, section 4.1).
     - Flat timing across the hierarchy at SS and FF (run
       vihuela_flat_timing), on the layout of the current clock plan
   * - S1
     - The frame read back for each word was undefined, so a compare could
       check a frame that the session had not written.
     - High
     - Each word writes its frame in one cycle and reads the same frame in the
       next (interface description, sections 2.1 and 2.2). Every frame written
       is read back in its session with the new data, and no frame is read and
       written in one cycle.
     - Top testbench full load, every write and read pair at the fabric pins
   * - S2
     - Asynchronously asserted resets drove synchronous flops and gate
       enables, so a ring reset just before an edge could load a request that
       was partly reset.
     - High
     - Both resets are synchronized on assertion and release, and only the
       registered reset feeds flops, gate enables and port gating. Each port
       closes one edge before the logic behind it resets (interface
       description, section 12).
     - Top testbench resets between edges
   * - S3
     - The hold budget of the SRAM read bus used the macro's typical delay at
       the FF corner, where the macro is faster.
     - High
     - The FF budget scales the macro's minimum clock-to-output by the PDK's
       FF-to-typical delay ratio, the timing constraints derive the permitted
       lead from it, and hold delay is added on the bus where needed.
     - Flat timing across the hierarchy at FF (run vihuela_flat_timing): the
       SRAM clocks must lead their tiles' registers by no more than the
       derived 101 ps
   * - S4
     - Scan shifting toggled the frame strobes and the stream handshakes,
       writing frames into the fabric and offering transfers to the SoC.
     - Medium
     - ``fabric_we``, ``fabric_re``, ``m_axis_tvalid``, ``s_axis_tready`` and
       ``ring_out_valid`` are held at 0 at the ports while ``scan_mode`` is 1,
       and their flops stay in the chains.
     - Top testbench scan mode
   * - S5
     - A ring write just after a core reset could be reported ``DONE`` while
       its tile, whose reset is pipelined, was still in reset, and the write
       was lost.
     - High
     - A tile's ring node counts the tile as in reset exactly while the tile's
       pipelined ``rst`` is asserted, and answers ``DROPPED`` then.
     - Top testbench resets with a ring write in each cycle around the release
   * - S6
     - A core reset shorter than one ring period could end before the ring
       side saw it, so an access in flight could be performed again after the
       release.
     - Medium
     - The ring side synchronizes its target's reset, withdraws a request in
       flight and reports ``DROPPED``. The minimum core reset is 6 ring
       periods (60 ns), which covers that round trip.
     - Top testbench resets of minimum length during a ring write, checking
       that it is never performed twice

The review also recomputed the load length, the SRAM access rate against the
macro's 157 ps minimum period, the five-stage stimulus path, the tile's sums,
outlines and pin pitches, the chain lengths, the clock-gating share and the IR
split, and found them sound. The result of each covering run is recorded in
runs/.

When the top's clock plan was changed to cut its hold cells (run
vihuela_top_hold_closure), the new plan was reviewed in the same way by an
engineer who had no part in the change, and the three cases of the following
table came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The flow's hold credit on the frame outputs was read on placement
       wires and against the flow's own reference register, and came out up
       to 6.7 ps above what sign-off gives at FF. A write port that the flow
       left at its 5 ps margin could read -1.7 ps in sign-off.
     - Medium
     - The credit keeps 5 ps in hand. On the layout of the change the write
       ports keep +40 ps in sign-off, so the same layout resulted.
     - Whole sign-off of the top, output hold at every corner
   * - C2
     - The tile's port budgets count from the tile's own mean clock arrival,
       which the top was to balance its registers to. The first tree of the
       change clocked the top's registers 69, 39 and 22 ps (SS, TT, FF) after
       the tiles' registers. A tile re-implemented within its budgets could
       then miss hold on ``drain_data`` at FF by up to 31 ps, and
       ``drain_ready`` met setup only through the tile's own slack.
     - Medium
     - The register tree is now delayed only until the top's registers meet
       the tiles' registers at FF. They come 7 ps (FF) and 36 ps (SS) after
       them at global route, which the tile's budgets still do not allow for
       at SS, and the miss is listed in the README.
     - Top sign-off and flat timing across both levels
   * - C3
     - The register tree's delays were made RVT because the read bits were
       to bind at SS, but read as sign-off reads them both sides bind at FF,
       so LVT delays would cost less setup at SS for the same step.
     - Low
     - LVT delays were tried: the tree took nine and left 17.7 ps of setup at
       SS (a scan port path) and 3,179 hold cells, against eight, 32.2 ps and
       2,480 with RVT. The delays stay RVT, for that measured reason.
     - Run vihuela_top_hold_closure, section 4

Before the RTL patch of ECO 1 (Vihuela-DFT ECO 1, read latency at any time)
was written, its plan was read against the requirements and the interface
description by an engineer with no part in it. The rule itself held in every
case worked through (each written value pair at each edge of a word's
flight, back-to-back words, gaps, writes at the minimum spacing, resets,
scan), and the cases of the following table came out of the reading.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Copying the new cone by its netlist names joins the wrong nets, since
       the patched netlist names its registers with other type suffixes and
       its gates and nets with numbers that the routed tile uses for other
       cells. A lower value would then be taken as a word enters the delay
       line, and the word compared against the wrong slot.
     - Medium
     - Registers are matched by their RTL names. Every other leaf of the new
       cone is joined by function, to a routed net that equals it on every
       random vector, and the copied cells and nets get new names.
     - Equivalence of the ECO netlist with the patched RTL and its synthesis;
       tile testbench run ``lower`` on the ECO netlist
   * - E2
     - The top testbench keeps ``CONTROL`` as written. A lower value dropped
       in mid-compare would leave its fabric model at the lower latency
       while the tile keeps the old one, and the next session would fail.
     - Medium
     - The top testbench patch takes the tile's latency from a read-back of
       ``CONTROL``.
     - Top testbench run ``resets`` with a ``CONTROL`` write in flight and a
       session after it
   * - E3
     - The outcome table of the interface description and the first sentence
       of its rule say that every register write during a compare takes
       effect at its edge.
     - Low
     - Both now name the exception for a lower ``READ_LATENCY``.
     - Interface description, sections 3 and 14
   * - E4
     - The rule counted words that a tile reset had already removed from the
       delay line, so a lower value written after a reset in a word's flight
       was said to be dropped, while the logic takes it.
     - Low
     - The rule counts only words presented after the last edge that sampled
       ``rst`` at 1.
     - Interface description, section 3. Run ``reset_raise_lower`` of the
       directed tile testbench (run vihuela_tile_directed).
   * - E5
     - The test plan had no tile reset in the cycles of a ``CONTROL`` write
       or of a word in flight.
     - Low
     - The tile testbench patch adds ``rst`` of 1 to 3 cycles in each cycle
       around a lowering write with words in flight, and a write in the
       first cycle after ``rst``.
     - Tile testbench run ``lower``
   * - E6
     - Copying the cone back to the ports copies the reset inverters, 17
       cells against the plan's 8 to 16, and adds an unbuffered load on the
       tile's ``rst`` pin.
     - Low
     - Cone nets that equal routed nets are taken from the routed tile, so
       8 cells are copied and no port net gains a load.
     - Sign-off goal ``cells_added``, port budgets at the top
   * - E7
     - The plan's sign-off section left out the project's own checks, the
       power and IR reports and the reference for equivalence.
     - Low
     - The plan names them.
     - ``make signoff`` with the ECO
   * - E8
     - The integration notes and the README still told software to lower
       ``READ_LATENCY`` only while ``BUSY`` is 0, and the specification's
       testbench table had no row for the new run.
     - Low
     - All three are updated for release 1.1.
     - Documents
   * - E9
     - The plan gave the tile 2,052 flops, against 9,251.
     - Low
     - Corrected.
     - Documents

Three more points had no failing case. The plan had no timing step between
routing and the views, and now times the layout on extracted wires at SS and
FF before them. The plan did not name the frozen items, and now does. The
specification described the delay line as entered at the stage that
``READ_LATENCY`` selects, while the slices are written into four slots in
turn and read ``READ_LATENCY`` edges later, and the description is corrected.

The plan of the 1,100 MHz grade (Vihuela-DFT tile timing constraints,
section 6) was read against the requirements and the specification by an
engineer with no part in it, with the measured figures of release 1.1 at the
grade (run grade_1100mhz_measure). The cases of the following table came out
of the reading.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The flow gives ``scan_en`` a fixed 7.5 ns input budget over ten
       ``core_clk`` cycles. At 909 ps that leaves 1,060 ps for the paths
       through a tile to ``scan_out`` and its 500 ps output budget, against
       1,454 ps measured, so every stage of the grade would see some 200
       false misses of about 394 ps and spend its repair on them.
     - High
     - The flow's budget is ten periods less 2.5 ns, which is 7.5 ns at
       1.0 GHz, so release 1.0 is unchanged (its top DEF stays
       d63f61673316).
     - Grade top, every stage's report; shift timing in sign-off and flat
   * - G2
     - The plan took ``drain_ready`` to meet the tile's 150 ps budget on the
       top's timing. The top took 255 ps from the credit flop's clock to the
       pin at SS, with a 114 ps edge that cost the tile's input buffer
       another 50 ps, and the scan inputs took 92 ps from port to pin
       against 50 ps. The tile's slack hid both at 1.0 GHz. The lag of the
       top's registers behind the tiles' was 23.8 ps at SS and -1.4 ps at FF
       in release 1.1, not the 36 ps and 7 ps of case C2.
     - High
     - The OR that drives each ``drain_ready`` goes next to the credit
       flops, with the buffers between it and the pin taken out and its far
       loads behind a buffer of their own. The scan inputs are repaired at
       the grade's period.
     - Grade top sign-off and flat timing at SS and FF
   * - G3
     - Flat timing counts the stream budgets from the mean of every
       register (658 ps at SS), the top's sign-off from the mean of its own
       registers (681 ps), so ``s_axis_tready`` failed only flat and the beat
       counter only at the top. Hold on the same cones was as thin as
       +0.9 ps, and a skew on purpose in the tree moves both references.
     - Medium
     - Both checks must pass on the grade. The skew on purpose is bounded
       and the figures of both checks are recorded.
     - Grade top sign-off and flat timing at SS and FF
   * - G4
     - The clock gates' enables have 128 ps for a port buffer and three to
       four gates that took 170 ps, and the plan gave no figure that sizing
       and placement close them, nor a fallback.
     - Medium
     - The plan names the order: sizing and placement, then a tree that
       waits for late inputs with a bounded skew, then the RTL change.
     - Grade top sign-off, func SS, on the gates' enables
   * - G5
     - The measurement named a commit that did not hold the constraint file
       that it read, and no record held it.
     - Low
     - The record names the working tree and the commit that added the
       files unchanged.
     - Run grade_1100mhz_measure
   * - G6
     - ``make`` with no target builds the hand-off, which now includes the
       grade, so the default build implements the grade's top.
     - Low
     - Kept: the grade is one of the results that ``make`` rebuilds from
       committed files. Its own target is ``make grade``.
     - ``make`` from a clean checkout

The reading also found the tile's port budgets, the SRAM read bus's lead
limits and setup window, the crossings' 909 ps bound, the scaled SRAM power
and the power and IR allowances sound at the grade.

The plan of release 1.3 (Vihuela-DFT ECO 2, sections 2 and 3) was read
against the requirements, the specification and release 1.1's routed
netlist and DEF by an engineer with no part in it. The cases of the following
table came out of the reading, and the plan was changed as each fix says
before any layout work.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first plan moved pins onto the start pulse's branches and off the
       end-of-BIST term and two map bits' buffered outputs, nets with wires
       on M5 to M7. Routing them again with the router's top layer at M4
       removes shapes from the layers that the change must hold, so the
       frozen layer check would fail.
     - High
     - The change is planned again so that every net that gains or loses a
       pin lies on M1 to M4 in release 1.1: the checkers keep their RTL,
       the collection starts at the third edge of a BIST by group 4's March
       ``started`` register, and the map bits keep their AO21's map input.
       Only the changed nets are routed, with every other net held.
     - ECO 2 top sign-off, frozen layers against the spare base
   * - P2
     - Reach of 50 um from every logic cell at the top, over the band and the
       south port strip, needs 56 to 69 clusters against the 48 that 2% of
       the top's 36,049 logic cells allows, and the channels between tiles
       hold 135 logic cells that the plan's areas leave out.
     - Medium
     - The reach is kept, over the band, the channels and the strip, and
       the top's share is bounded at 3%: 61 clusters on a regular grid,
       2.54% of the logic cells, with every cell within 49.1 um.
     - Spare report of the spare base (run vihuela_spares)
   * - P3
     - No planned test covered the checker half of the first RTL patch: with
       it reverted, every planned step still passed, since the stuck bit of a
       run fails the same SRAM in every BIST.
     - Medium
     - The checkers no longer change. The testbench runs a BIST with
       ``CLEAR`` after a failing BIST and reads ``BIST_FAIL_MAP`` before the
       new BIST's first failing read, which must show 0.
     - Top testbench, ECO 2 run
   * - P4
     - The plan did not say how a used spare is treated: the spare report
       would fail on the ECO 2 top, the hand-off list would show used cells
       as spares, and a spare register taken into use would pass the chain
       definitions off every chain.
     - Medium
     - A spare is in use once an input has left its tie net. Whole clusters
       are required of the spare base alone, the hand-off list marks used
       spares, and the chain definitions fail on a spare register whose
       pins are not tied low. The plan says how a spare register is taken
       into use.
     - Spare report; chain definitions' test of a used spare register
   * - P5
     - The plan placed the checkers beside their SRAMs, but those of groups
       0 to 2 and 5 to 7 lie up to 387 um from them, near the centre, and
       three inverters would have come from one cluster of two.
     - Low
     - No cell of the change now lies at the checkers.
     - ECO 2's list of spares used and pins changed (run vihuela_eco2)
   * - P6
     - A ``CLEAR`` performed at the edge that ends a BIST and one performed
       an edge later give different outcomes, and the interface stated
       neither.
     - Low
     - The interface description states the edges of the collection and
       that the order near the end is free.
     - Top testbench, ECO 2 run
   * - P7
     - The plan's inverted clear term named two nets of opposite polarity,
       called ``HB4xp67`` unused by repair although hold repair placed 605
       of them at the top, and the count of hold cells would have taken the
       spares in.
     - Low
     - The plan names the clear-or-reset term, the text is corrected, and
       the count of hold cells leaves spares out.
     - Hold cell report of the ECO 2 top, 3,478 as in release 1.1 (run
       vihuela_eco2)
   * - P8
     - The ECO 2 configuration had no ``[frozen]`` table, and nothing held the
       spare base's upper layers to release 1.1's.
     - Low
     - The ECO 2 configuration compares with the spare base and holds V4 to
       Pad. The spare base's tables hold no layer, since its tie nets reach
       M4 at the top, and its stage compares every released net's DEF text
       with release 1.1's instead.
     - Frozen check of the ECO 2 top; the spare stage's net comparison
       (run vihuela_spares)

The reading also found sound the patched RTL's cycles at every position of
a ``CLEAR``, the clock gates' enables, the ring's read crossing (the read
data is a copy taken at the read strobe and held through the handshake), the
gate-level functions against the RTL, the cluster's contents, the tile's
reach, the tie cells' loads and the gated share with the spares.

The power recovery plan of release 1.4 (Vihuela-DFT release 1.4: power
recovery, sections 1 to 5) was read against the requirements and the
specification, with release 1.3's breakdown and timing, by an engineer with
no part in it. The cases of the following table came out of the reading,
which ran while the first trial tiles were built, and the plan was changed
as each fix says.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The error register's per-byte gates (W1) take three levels of logic
       after the readback XOR, and in flat timing at SS the readback has
       156 ps on its worst bit, arriving 584 ps after the tile's mean
       through the top's port buffers and delay cells. With the gate's
       earlier clock and longer setup the enables miss by up to 126 ps,
       which the tile's own budget of 450 ps does not show.
     - High
     - W1 dropped; the error register stays as released.
     - Trials A to D (run vihuela_power_trials)
   * - Q2
     - The savings leave out W1's own enables on nets that pulse in every
       cycle (at least 0.8 mW) and the new gates' clock pins (0.3 mW), and
       W6 can save at most 1.47 mW, so the estimate of 7.0 mW is 4.7 to
       6.1 mW and the 10% target is not shown.
     - High
     - Each fix measured on the routed tile with the breakdown; the target
       is missed and stands in the pending list with the best figure.
     - Run vihuela_power_trials; signoff/pending
   * - Q3
     - The new tree cannot match release 1.3's register arrival at SS and
       FF at once, and "within a few ps" is not a check. The frozen top's
       margins across the tile boundary are 9.7 to 15.1 ps of hold at FF.
     - Medium
     - Each trial's register latency compared with release 1.3's at SS and
       FF, and the frozen top's own reports read on the trial tile's views;
       the trials whose tree came 13 ps or more later were dropped.
     - Run vihuela_power_trials, top setup and hold columns
   * - Q4
     - The plan's settings did not exist, the delay cells are barred from
       every stage, and a change of the tile's scripts could change
       release 1.3.
     - Medium
     - Settings added as empty variables (TILE_DIE, CTS_BUFFERS,
       RECOVER_POWER) and set only in the release 1.4 stage; release 1.0's
       tile rebuilt with the changed scripts gives its DEF byte for byte.
       The delay cells are given back to repair only in a trial
       (HOLD_DELAY_CELLS), which was not kept.
     - ``make power``; the rebuilt tile's DEF checksum (70ccda204c0c)
   * - Q5
     - In the one-tile run the readback toggles in all eight tiles, so
       logic on it in the seven idle tiles raises the one-tile power.
     - Low
     - Measured in every trial. With the frozen top's readback budget the
       one-tile power rose to 17.95 mW against 17.72 mW in the layout of
       ``make power``, and it stands in the pending list.
     - Run vihuela_power_trials; signoff/pending
   * - Q6
     - The spares' reach had 0.3 um in hand on release 1.3's placement and
       is not certain on a new one.
     - Low
     - The spare report's reach check runs on the new tile. Release 1.3's
       grid left cells 26.6 um away, and with its first row shifted by a
       tenth of the pitch the same 18 clusters reach every cell within
       24.7 um.
     - Spare report of ``make power``
   * - Q7
     - A chip team needs to know that every tile mask changes, that the
       chains are stitched again so release 1.3's scan patterns no longer
       apply, that the tile's views change, and whether the function is
       proved equal.
     - Low
     - Stated in the power recovery description, section 7; no
       equivalence proof between the two tiles was run.
     - Power recovery description, section 7
   * - Q8
     - The cost of W5 named a comparison that the patch does not have, and
       the specification's gate table says a register group's gate opens
       while the group loads.
     - Low
     - W5's row corrected (42 flops, an OR of five terms); the
       specification's gate table gives the release 1.4 gates.
     - Specification, section 4.2

The reading also found the patched RTL's registers equal to release 1.3's
at every edge (a lockstep simulation of both tiles for 240,000 cycles with
random resets, clears, mask writes, fails and back-pressure), the stimulus
latency and compare alignment untouched, the chains and the gated share
unchanged, and both power ratios within their limits on the plan's
figures.
