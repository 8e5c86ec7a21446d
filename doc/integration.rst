.. ------------------------------------------------------------------------
.. integration.rst    Integration notes for the SoC
.. ------------------------------------------------------------------------

=============================
Vihuela-DFT integration notes
=============================

1 Block
=======

Vihuela-DFT is the production-test path of the embedded FPGA array of the
SmartNIC SoC. It is delivered as one hard block, ``vihuela``, in ASAP7 at
1.0 GHz. The block holds eight hardened tiles ``vihuela_tile``, one for each
column group of the array, eight ``fakeram7_256x256`` SRAMs and its own logic.
The die is 1,133.892 x 168.480 um (run vihuela_top_routed) and each tile
133.38 x 66.69 um (run vihuela_tile_routed). The south edge abuts the array,
with the 546 frame pins of column group *g* directly below tile *g*. The north
edge carries the 660 stream, ring, scan, clock and reset pins (specification,
section 5.2). Every signal pin is on M5 on one of these two edges. Release
1.1 is release 1.0 with ECO 1 (Vihuela-DFT ECO 1), which drops a lower
``READ_LATENCY`` written while a word is in the tile's delay line (interface
description, section 3). Both ECO levels passed their whole sign-off runs in
both modes in the release run of commit 6fffa05 (run vihuela_release_1_1),
as release 1.0 did at commit 8ffb504 (run vihuela_release).

Ports, registers, timing and protocols are given in the Vihuela-DFT interface
description, which is the contract for both levels and which these notes cite
by section. The SoC connects to the interfaces in the following table.

=======================  =====================================  ==========  =======================
Interface                Ports                                  Clock       Interface description
=======================  =====================================  ==========  =======================
Input stream             ``s_axis_*``                           core_clk    Sections 5 and 6
Output stream            ``m_axis_*``                           core_clk    Sections 5 and 7
Fabric frame interface   ``fabric_*``                           core_clk    Sections 2.1, 2.2 and 5
Register ring            ``ring_in_*``, ``ring_out_*``          ring_clk    Sections 8 and 9
Scan                     ``scan_in``, ``scan_out``,             scan_clk    Sections 5 and 13
                         ``scan_en``, ``scan_mode``
Clocks and resets        ``core_clk``, ``ring_clk``,            --          Sections 12 and 13
                         ``scan_clk``, ``core_rst_n``,
                         ``ring_rst_n``
=======================  =====================================  ==========  =======================

Note that each word writes its frame at one edge and reads the same frame at
the next, so the fabric must forward a frame written at one edge to a read
sampled at the following edge.

2 Hand-off views
================

``make handoff`` builds both levels from the repository, writes their
hand-off constraints and scan chain definitions, checks the constraints in
OpenSTA and copies every file into ``build/handoff/vihuela/`` and
``build/handoff/vihuela_tile/``, under the names in the following table. The
views of release 1.1 are those of the ECO, in build/eco1/vihuela_tile and
build/eco1/vihuela, built at commit 4d184cf (run vihuela_release_1_1). The
make variables ``HANDOFF_TILE_SOURCE`` and ``HANDOFF_TOP_SOURCE`` name the
folders that the views are taken from, so that the release 1.0 views can
still be handed off from build/vihuela_tile and build/vihuela.

===========  =========================================  ===============================================
View         Top                                        Tile
===========  =========================================  ===============================================
GDS          ``vihuela.gds``                            ``vihuela_tile.gds``
LEF          ``vihuela.lef``                            ``vihuela_tile.lef``
Liberty      ``vihuela_SS.lib``, ``vihuela_TT.lib``,    ``vihuela_tile_SS.lib``, ``vihuela_tile_TT.lib``,
             ``vihuela_FF.lib``                         ``vihuela_tile_FF.lib``
Netlist      ``vihuela.v``                              ``vihuela_tile.v``
SPEF         ``vihuela.spef``                           ``vihuela_tile.spef``
SDC          ``vihuela.func.sdc``,                      ``vihuela_tile.func.sdc``,
             ``vihuela.shift.sdc``                      ``vihuela_tile.shift.sdc``
Timing       ``vihuela.timing.txt``                     ``vihuela_tile.timing.txt``
Scan chains  ``vihuela.scan.txt``                       ``vihuela_tile.scan.txt``
Manifest     ``manifest.txt``                           ``manifest.txt``
===========  =========================================  ===============================================

Each view is made as the following table describes.

===========  ===========================================================================
View         Origin
===========  ===========================================================================
GDS          The routed and filled layout, streamed with the kit's cell layouts. The
             top's GDS also merges the tile's GDS under its own cell names. The kit
             ships no layout of ``fakeram7_256x256``, so the SRAMs are left as empty
             cells, black boxes to DRC and LVS.
LEF          Abstract of the routed layout, with the outline, the signal pins on M5,
             obstructions on every layer and the supply pins (section 6).
Liberty      Each corner written in a session of its own, from the routed layout with
             extracted wires and propagated clocks, and from a copy of the functional
             constraints without ``set_driving_cell``. The clock tree paths of each
             view therefore give the level's own insertion delay. The tile's copy also
             leaves ``scan_en`` free, so that its view has the arcs of ``scan_out``.
             The top's view keeps ``scan_mode`` and ``scan_en`` at 0 and models
             ``func`` alone. Its session reads the copy alone.
Netlist      The routed netlist. The top's holds the tiles and SRAMs as instances.
SPEF         Extracted by the router from the routed layout with the platform's rules
             (``rcx_patterns.rules``), one extraction for every corner. The top's
             holds its own nets up to the pins of the tiles and SRAMs, with coupling
             capacitance, and is written in the session of the SS view. The tile's is
             written with a netlist that must equal the routed one.
SDC          The constraint files of the repository, with reference clock pins in
             place of the sign-off command's procedures, written by
             flow/handoff/portable_sdc.py (section 2.1).
Timing       OpenSTA's worst slacks on the hand-off files beside the sign-off
             figures, written by flow/handoff/sdc_report.py (section 2.1).
Scan chains  Traced from the routed netlist by flow/handoff/scan_chains.py
             (section 7.1).
Manifest     The commit of the build and the SHA-256 of every file of the folder.
===========  ===========================================================================

The Liberty corners are those of the kit's libraries, listed in the following
table. Setup is signed off at SS and hold at SS and FF.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

Timing across the hierarchy reads the top's netlist and SPEF with the tile's
netlist and SPEF under each of the eight tile instances, as run
vihuela_flat_timing does.

2.1 Hand-off constraints
------------------------

The constraint files of the repository count every port budget from the
procedure ``at_mean_arrival`` of the sign-off command's Tcl, which a timer
without that Tcl cannot read. The hand-off files are the signed-off files line
for line, but for three changes:

* Every ``set_input_delay`` and ``set_output_delay`` names a reference clock
  pin (``-reference_pin``) in place of the procedure. The procedure is run on
  the hand-off netlist and SPEF in one OpenSTA session with all three
  corners, so that it gives the clock pin of the register nearest the mean
  clock arrival at every corner at once. A comment above the pin lists the
  mean and the pin's early and late arrival at each corner.
* The sign-off command's Tcl is no longer sourced.
* ``set_propagated_clock [all_clocks]`` follows the clocks, since both layouts
  are routed.

OpenSTA adds the reference pin's late arrival to a ``-max`` delay and its
early arrival to a ``-min`` delay. A timer without ``-reference_pin`` can add
the listed arrivals of its corner to the delays in the same way.

The exceptions are those of the signed-off files, each with its reason in a
comment right above it, and the generator stops at an exception without one.
They are listed in the following table.

=====  =====  ======================================  ==================================================
Level  Mode   Exception                               Reason
=====  =====  ======================================  ==================================================
Tile   func   ``scan_en`` at 0                        The top holds ``scan_en`` low in functional mode
Tile   shift  ``rst`` at 0                            The top holds the tile's reset inactive while
                                                      ``scan_mode`` is 1
Top    func   ``scan_mode`` and ``scan_en`` at 0      The clock muxes select ``core_clk`` and
                                                      ``ring_clk``, and the scan flops take their
                                                      functional data
Top    shift  ``scan_mode`` at 1                      The clock muxes select ``scan_clk``
Top    func   1 ns maximum delay and no hold check    Every path between the clocks is a ring node
              between ``core_clk`` and ``ring_clk``,  handshake into two-flop synchronizers, with its
              both ways                               data held while the request is seen
Top    both   1 ns maximum delay and no hold check    Each reset pin reaches only the first stage of
              from ``core_rst_n`` and ``ring_rst_n``  its two-flop synchronizer and has no clock
=====  =====  ======================================  ==================================================

``make handoff`` then reads each level's hand-off netlist, SPEF and Liberty
views (the kit's cells, and at the top the SRAM's and the tile's hand-off
views) with the hand-off constraints of each mode in OpenSTA, at SS and at
FF. Any message while the SPEF and the constraints are read fails the target,
so an unknown command or a name that matches nothing stops the hand-off
(tests/test_handoff.py holds such cases). The timing report of each level
puts the worst slacks beside those of the sign-off run, provided that run
judged the same layout, and repeats the read with the wires that the
sign-off run extracted itself. The figures of release 1.0 are listed in the
following table in ps, OpenSTA's on the hand-off files first.

=====  =====  ======  =====================  =====================
Level  Mode   Corner  Setup, OpenSTA and     Hold, OpenSTA and
                      sign-off               sign-off
=====  =====  ======  =====================  =====================
Tile   func   SS      +175.0, +193.4         +4.4, +5.9
Tile   func   FF      +317.0, +316.9         +5.4, +4.8
Tile   shift  SS      +1,285.9, +1,293.2     +4.4, +5.9
Tile   shift  FF      +1,581.4, +1,584.4     +5.4, +4.8
Top    func   SS      +49.9, +49.3           +11.6, +9.1
Top    func   FF      +255.2, +253.6         +5.2, +3.6
Top    shift  SS      +515.1, +527.4         +11.6, +9.1
Top    shift  FF      +977.8, +978.3         +5.2, +3.6
=====  =====  ======  =====================  =====================

The hand-off constraints carry the 5% early and late derates on cell and net
delays, and at the top the 10% on the SRAM, so on-chip variation counts alike
in both timers. Most of each difference comes from the wires. The hand-off
SPEF is the router's extraction, while sign-off extracts the layout again
with its own extractor and via resistances. On the sign-off's own wires
OpenSTA comes within 1.9 ps of every sign-off figure. That rest comes mainly
from the reference pin, because sign-off takes the register nearest the mean
at each corner in a session of its own, and the hand-off constraints take one
register for all corners. At the top, OpenSTA's run of the procedure also
counts the clock pins of the tiles and SRAMs among the registers, which
sign-off's own session leaves out, and this moves the mean by about 0.6 ps at
SS. The binding figures remain those of sign-off (section 9).

3 Clocks and modes
==================

The SoC supplies the three clocks in the following table. Each has 30 ps of
setup and 8 ps of hold uncertainty. Every cell and net delay is derated by 5%
early and late, and the SRAM's cell delays by 10%, since its view is typical
only.

============  ==========  ==========================================  ======================================
Clock         Period      Relation                                    Use
============  ==========  ==========================================  ======================================
``core_clk``  1,000 ps    --                                          Streams, fabric, tiles, SRAMs and the
                                                                      top's core logic, in ``func``
``ring_clk``  10,000 ps   Asynchronous to ``core_clk``                Ring side of the nine ring nodes, in
                                                                      ``func``
``scan_clk``  10,000 ps   --                                          Both clock roots, in ``shift``
============  ==========  ==========================================  ======================================

A clock mux at each of the two clock roots selects ``scan_clk`` while
``scan_mode`` is 1, so in ``shift`` both domains and the tiles run on
``scan_clk`` (interface description, section 13). Each mux is an AND-OR gate
with no glitch protection, so ``scan_mode`` must change only while all three
clocks are stopped. It is held at 0 in functional operation, where ``scan_en``
must be 0 as well.

``core_clk`` and ``ring_clk`` meet only in the ring nodes' handshakes and the
reset synchronizers. Those paths are bounded to 1 ns of maximum delay and have
no hold check in ``func``.

The port budgets of section 5 count from the mean clock arrival at the top's
own registers, which lies one insertion delay after the clock pin. The Liberty
views give that delay at each corner as the clock tree paths of ``core_clk``
and ``ring_clk``. The SoC's tree should therefore be balanced to it, in the
same way as the top balances its own tree to the tiles' registers and not to
their clock pins.

4 Resets
========

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is
synchronized inside the block on assertion as well as on release, so
``core_clk`` and ``ring_clk`` must both run while either reset is low
(specification, section 4.3). The minimum lengths are 6 ``ring_clk`` periods
(60 ns) for ``core_rst_n`` and 4 ``ring_clk`` periods (40 ns) for
``ring_rst_n`` (interface description, sections 12.1 and 12.2). The two
resets can be asserted and released in any order, and with both released
after their minimum lengths the block is in its reset state (interface
description, section 12.3). At power-up both are held low for at least their
minimum lengths with both clocks running.

Each reset alone acts as in the following table, where *A* and *C* are the
first edges that sample the reset at 0 and *B* and *D* the first that sample
it at 1 again, on its own clock.

=================  ================================================  ============================================
Item               ``core_rst_n``                                    ``ring_rst_n``
=================  ================================================  ============================================
Ports closed       ``s_axis_tready`` and ``m_axis_tvalid`` at 0      ``ring_out_valid`` at 0 from just after
                   from just after *A* + 1                           *C* + 1
Logic reset        Top's core logic at *A* + 2, tiles at *A* + 4,    Ring logic at *C* + 2
                   frame strobes at 0 after it
Access in flight   ``DROPPED``, never performed                      Performed at most once, result lost
Lost               Phase, registers, ``LOADED``, logs and results    Frames in the ring, uncollected results and
                                                                     beats sampled from *C* + 1 on
Kept               Ring logic and frames in the ring                 Core logic, sessions and registers
Running again      Top from *B* + 2, tiles from *B* + 4, each ring   Ring logic from *D* + 2, where a header is
                   node within 4 ``ring_clk`` cycles of its          served
                   target's release
=================  ================================================  ============================================

While ``scan_mode`` is 1 the block holds both resets inactive. A scan test
therefore leaves the flops with its last pattern, and both resets must be
applied with ``scan_mode`` at 0 before functional use.

5 Port budgets
==============

Every input, the clock ports included, is assumed to be driven by
``BUFx2_ASAP7_75t_R``. The budgets of the top are listed in the following
table in ps, for each mode. Each counts from the mean clock arrival of its
clock at the top's own registers, which the constraints take as the clock
pin of the register nearest that mean (``at_mean_arrival``, a named pin in
the hand-off constraints, section 2.1). An input maximum is the latest and an
input minimum the earliest change at the pin after that arrival. An output
maximum is the part of the period that the SoC's side takes after the pin,
and an output minimum of 0 leaves the SoC's side no hold time at the pin.

=====  ====================================  ==========  =========  =========  ====
Mode   Ports                                 Counts      Input      Output     Load
                                             from        max, min   max, min   fF
=====  ====================================  ==========  =========  =========  ====
func   ``s_axis_*``, ``m_axis_*``            core_clk    500, 0     500, 0     10
func   ``fabric_*``                          core_clk    400, 0     400, 0     4
func   ``ring_in_*``, ``ring_out_*``         ring_clk    5,000, 0   5,000, 0   10
func   ``scan_in``, ``scan_out`` bits 0      core_clk    500, 0     500, 0     10
       to 207
func   ``scan_in``, ``scan_out`` bits 208    ring_clk    500, 0     500, 0     10
       and 209
func   ``scan_mode``, ``scan_en``            --          Held at 0  --         --
shift  ``scan_en``, ``scan_in``,             scan_clk    4,000, 0   4,000, 0   10
       ``scan_out`` and every functional
       port
shift  ``scan_mode``                         --          Held at 1  --         --
both   ``core_rst_n``, ``ring_rst_n``        --          1,000 ps   --         --
                                                         maximum
                                                         delay, no
                                                         hold
=====  ====================================  ==========  =========  =========  ====

In ``func`` ``scan_in`` reaches the first flop of each of the top's own
chains, while ``scan_out`` stays at 0 behind its gate. The resets have no
clock and are bounded only from the pin to the first stage of their
synchronizers. The spread of the top's port registers around the mean arrival
is given in section 9.

6 Power supply
==============

The block has one supply domain, with the nets VDD and VSS. The tile's supply
pins are M6 straps. The top straps M7 onto them and, through M5 and M6 straps
over the macros, onto the SRAMs' M4 rails, with a mesh of M8 and M9 above
(specification, section 6). M8 and M9 carry power only, and the SoC must route
no signal over the block on them. The M9 straps run north to south, 1.6 um
wide, with VSS at *x* = 2 + 8\ *k* um and VDD at *x* = 6 + 8\ *k* um, as the
feed points of signoff/vihuela.power.toml show.

The supply comes from a bump array at 48 um pitch over the whole die, VDD and
VSS in a checkerboard. flow/top/bumps.py generates signoff/vihuela.power.toml
from the grid of the placed top, and sign-off takes its feed points as voltage
sources on M9. The plan is given in the following table (run
vihuela_top_routed, section 2).

==================  =========================================================
Item                Value
==================  =========================================================
Pitch and pad       48 um, 16 um pads
Array               24 columns by 4 rows, centred on the die
First bump          Centre at (14.946, 12.240) um, VDD
Nets                VDD where column plus row is even, VSS where it is odd,
                    counted from 0 at the southwest corner
Bumps               48 VDD and 48 VSS
Feed points         Three on each of the two straps of its net under a pad,
                    6 um apart, 288 for each net
==================  =========================================================

The LEF gives VDD and VSS as pins at the east and west edges alone (on M1, M2,
M6 and M8), and lists the M9 straps as obstructions (section 10). The bumps
must therefore be placed from the GDS or from this plan.

The block is designed for a static drop of at most 3% of the supply at 1.25
times full-load power, from the bumps to the cells. That is 2.4% at full load,
split into 0.6% for the tile and 1.8% for the top (specification, section 6).
Any drop in the package and bumps is outside that budget. The measured drops
are given in section 9.

7 Scan
======

The block has 210 scan chains on ``scan_in[209:0]`` and ``scan_out[209:0]``.
Every flop is a scan flop except the reset and crossing synchronizers, and no
chain mixes ``core_clk`` and ``ring_clk`` flops. Each scan flop inverts, so a
chain of odd length returns its input inverted. The chains of release 1.5 are listed in the
following table, from the chain definitions of section 7.1, which match the
chain lists of the scan stitch of each level (runs vihuela_checks_netlist,
vihuela_top_scan and vihuela_repair). The top's chains of releases 1.0 to
1.4 held 265 flops on bits 192 to 206 and 253 on bit 207, inverted.

=============================  ======  ==========  =====  ========
Scan bits                      Chains  Clock       Flops  Polarity
=============================  ======  ==========  =====  ========
24\ *g* to 24\ *g* + 22        8 x 23  core_clk    386    Upright
(tile *g*)
24\ *g* + 23 (tile *g*)        8 x 1   core_clk    373    Inverted
192 to 206 (top)               15      core_clk    266    Upright
207 (top)                      1       core_clk    262    Upright
208 (top)                      1       ring_clk    284    Upright
209 (top)                      1       ring_clk    283    Inverted
=============================  ======  ==========  =====  ========

The shift protocol of the block, and of a tile tested alone, is given in the
following table.

==================  ==============================================  ==========================
Signal              Block                                           Tile alone
==================  ==============================================  ==========================
Shift clock         ``scan_clk``, rising edge, 100 MHz at most      ``clk``, rising edge,
                                                                    100 MHz at most
``scan_mode``       1 from start to end, changed only while every   --
                    clock is stopped
``scan_en``         1 to shift, 0 to capture                        1 to shift, 0 to capture
``core_clk``,       Held at 0                                       --
``ring_clk``
Resets              ``core_rst_n`` and ``ring_rst_n`` at 1. The     ``rst`` at 0
                    block holds both inactive while ``scan_mode``
                    is 1
``scan_out``        0 while ``scan_en`` is 0                        0 while ``scan_en`` is 0
==================  ==============================================  ==========================

The block keeps ``fabric_we``, ``fabric_re``, ``m_axis_tvalid``,
``s_axis_tready`` and ``ring_out_valid`` at 0 while ``scan_mode`` is 1, so
the fabric and the SoC see no transfer. Each rising edge of the shift clock
with ``scan_en`` at 1 shifts every chain by one flop, and an edge with
``scan_en`` at 0 captures. ``scan_en`` is timed as an ordinary input with the
4 ns budgets of section 5, so shift and capture both run at 10 ns. The
outputs are compared only in shift cycles. The longest chain has 386 flops,
so a load takes 386 shift cycles, 3.86 us at 100 MHz.

A chain is flushed by shifting a pattern in with ``scan_en`` at 1 and
comparing ``scan_out`` with it, delayed by the chain's length and inverted
where the table says so, from the chain's length on. The netlist check loads
each of the 210 chains with a random pattern of 804 bits, twice the longest
chain plus 32, in 804 cycles of ``scan_clk``, and every chain returns it (run
vihuela_checks_netlist).

7.1 Scan chain definitions
--------------------------

The chain definitions ``vihuela.scan.txt`` and ``vihuela_tile.scan.txt`` are
traced from the routed netlist of each level by flow/handoff/scan_chains.py.
Each chain is followed from its ``scan_in`` port through buffers, inverters
and the flops' ``SI`` pins to the scan-out gate and its ``scan_out`` port. The
top's file follows each tile's chains through the tile's own netlist, so it
lists all 210 chains, with every flop of a tile under its instance path (for
example ``group[3].u_tile/``). The trace fails on a chain that breaks, forks,
ends at another port bit, mixes clock domains or misses its scan-out gate,
and on any chain whose length or polarity differs from the scan stitch's
lists.

Each line of the files is one record, whose first word gives its kind, as
in the following table. Chain ``INDEX`` is the bit of ``scan_in`` and
``scan_out`` that the chain takes.

========  ===================================  ==========================================================
Record    Fields                               Content
========  ===================================  ==========================================================
protocol  ``NAME VALUE...``                    Shift settings: chain and flop counts, the longest chain,
                                               the shift clock with its edge and period, the values of
                                               ``scan_en`` in shift and capture, the gating of
                                               ``scan_out``, and each input held through the test, as in
                                               the table above
chain     ``INDEX SCAN_IN SCAN_OUT CLOCK EDGE  One chain: its ports, the shift clock and its edge, the
          DOMAIN LENGTH POLARITY``             functional clock of its flops, its flop count, and
                                               whether ``scan_out`` returns ``scan_in`` inverted after
                                               ``LENGTH`` shifts
flop      ``INDEX POSITION LOAD UNLOAD CELL    One flop of chain ``INDEX``, from position 0 next to
          INSTANCE``                           ``scan_in``. ``LOAD`` tells whether the flop holds the bit
                                               shifted in or its inverse, and ``UNLOAD`` whether
                                               ``scan_out`` shows the flop's state or its inverse
spare     ``CELL INSTANCE``                    From release 1.3, a spare scan flop on no chain, with its
                                               clock, data, scan input and scan enable tied low
========  ===================================  ==========================================================

A flop's state is the value that it captured, the inverse of its ``QN``
output. The trace fails on a scan flop that no chain reaches unless it is a
spare whose pins are still tied low, so a spare flop that a later change
takes into use must be stitched into a chain first (Vihuela-DFT ECO 2,
section 3.3). The chains of release 1.0 have no inverter between their flops, so
the flop at an odd position holds the inverse of the bit shifted in, and its
neighbours hold the bit itself.

8 SRAM model
============

Each group has one ``fakeram7_256x256`` of 256 words of 256 bits, clocked only
in cycles with an access (interface description, section 11). The kit gives
the macro a LEF, a Liberty view at the typical corner alone and behavioural
models, and no layout. The block models it as the following table gives.

==========  =========================================================================
Aspect      Model
==========  =========================================================================
Timing      The typical view at every corner, with 10% early and late derates, so
            its clock-to-output of 218 ps counts as 196 to 240 ps. At FF the
            earliest is scaled to 147 ps by the kit's FF-to-TT delay ratio
            (Vihuela-DFT tile timing constraints, section 4).
Read bus    Straight from the SRAM into the tile's expected input register, with no
            register at the top. The SRAM clock may lead that register by at most
            150 ps at SS and TT and 101 ps at FF.
Layout      An empty cell in the top's GDS, a black box to DRC and LVS
Power       8 mW when it reads in every cycle and 0.5 mW when disabled, in proportion
            to the cycles in which its clock toggles, for IR and the power ratios
Simulation  The behavioural model of the testbenches
==========  =========================================================================

Every figure that rests on this model is an estimate. They are the read bus
slacks and the leads permitted to the SRAM clock, the top's power, the
full-load and one-tile power with the one-tile ratio, and the top's static
drop, each marked in section 9. The SoC's own SRAM views must replace the
model, and those figures must then be measured again.

9 Sign-off figures
==================

The figures of the release 1.1 layouts are listed in the following table with
the run that gave each. Figures marked (E) rest on the SRAM model of section 8 or
on its typical view.

=============================================  ==========================================  ======================
Figure                                         Value                                       Run
=============================================  ==========================================  ======================
Setup slack, ``func``, SS                      Top +49.3 ps, tile +193.4 ps                vihuela_release_1_1
Hold slack, both modes, FF                     Top +3.6 ps, tile +4.8 ps                   vihuela_release_1_1
Setup slack, ``shift``, SS                     Top +527.4 ps, tile +1,293 ps               vihuela_release_1_1
Flat setup slack, SS, ``func`` and ``shift``   +61.9 ps and +418.0 ps                      vihuela_release_1_1
Flat hold slack                                +0.9 ps at SS, +4.7 ps at FF                vihuela_release_1_1
Port register spread, ``core_clk``, SS         23.8 ps                                     vihuela_release_1_1
Clock-pin slew, TT                             Top 27.6 ps, tile 27.1 ps                   vihuela_release_1_1
SRAM clock lead over the tile's registers      Lags of 2 to 23 ps at SS, leads of at most  vihuela_release_1_1
                                               17.8 ps at FF
Read bus slack, worst (E)                      Setup +430 ps at SS, hold +156 ps at FF     vihuela_release_1_1
Routed instances, fill aside                   Top 52,792, tile 26,161, block 262,080      vihuela_release_1_1
Full-load power, TT (E)                        Top 134.2 mW with its tiles and SRAMs,      vihuela_release_1_1
                                               tile 7.13 mW
Idle cells over full-load cells                2.3% (limit 15%)                            vihuela_release_1_1
One tile over full load (E)                    22.0% (limit 25%)                           vihuela_release_1_1
Static drop at full load (E)                   Top 0.734% (VDD) and 0.971% (VSS), tile     vihuela_release_1_1
                                               0.298% and 0.316%
Drop of both levels at 1.25 times full load    1.29% (VDD) and 1.61% (VSS), limit 3%       vihuela_release_1_1
=============================================  ==========================================  ======================

10 Misses and weaknesses
========================

Both levels of release 1.1 are signed off by whole runs of the sign-off
command, and signoff/pending holds no row. The top's layout is release
1.0's, which make checks by its DEF's checksum, so the ECO's frozen items and
goals are judged on the tile alone. The misses and weaknesses are the
following.

* The SRAM has a typical view only and no layout, so every figure that rests
  on it is an estimate and the SRAMs are black boxes to DRC and LVS.
* Sign-off's DRC ran on 388 of the top's 1,938 windows, and the markers in
  the rules that stock blocks of the kit also break were not judged (run
  vihuela_release).
* Hold margins are thin: +3.6 ps at the top, +4.8 ps in the tile and +0.9 ps
  in flat timing across both levels (section 9).
* The block holds 262,080 routed instances against the plan's 210,000. The
  top holds 52,792 against 25,000, among them 16,727 taps and 3,478 hold
  cells, one on each of the 2,048 fabric read bits (run
  vihuela_top_hold_closure).
* The top's registers are balanced to the tiles' registers at FF and come
  24 ps (flat timing's means) to 36 ps (the router's reading) after them at
  SS, which the tile's own port budgets do not allow for, and the top's
  drive into ``drain_ready`` and the scan inputs overran the tiles' budgets
  (design review, cases C2 and G2).
* One control mutant of the top survives, the BIST checker's ``started`` flag
  left out of reset. The sequencer clears the signal it reloads in the first
  cycle of reset, so no test at the ports can see it (run
  vihuela_release).
* In release 1.0 a lower ``READ_LATENCY`` written while a word is in flight
  can skip that word's compare, so software must lower it only while
  ``BUSY`` is 0. Release 1.1 drops such a write instead (interface
  description, section 3), and software reads ``CONTROL`` back to see
  whether it was taken.
* The top's ``RECORD_COUNT`` saturation is tested inside the back-pressure
  run, since the sign-off command accepts at most 12 bench runs.
* Sign-off gave the antenna and fault checks as not applicable to either
  level, so neither was judged (run vihuela_release).
* The top's Liberty views model ``func`` alone. ``shift`` must be timed on the
  netlist and SPEF with the shift constraints.
* The hand-off SPEF is the router's extraction, which sign-off does not use.
  Timed on it, the tile has up to 18.3 ps less setup slack (``func`` at SS)
  and the top up to 2.5 ps more hold slack (SS) than sign-off gives (section
  2.1).
* The LEF gives the supply pins only at the die's east and west edges and
  lists the M9 straps that the bumps land on as obstructions (section 6).
* The chains were shifted in simulation without cell delays and with no
  capture cycle, and no test pattern has been run (run
  vihuela_checks_netlist).
* Power comes from zero-delay activity, so glitch power is left out (run
  vihuela_power_ratios).

11 The 1,100 MHz grade
======================

The grade is release 1.1's function with ``core_clk`` at 1,100 MHz (period
909 ps), for the SoC's fast bin. The ports, protocols, outlines, pins, scan
chains of the tile and supply bumps are release 1.1's, and every port
budget is the same absolute figure. The tile's layout is release 1.1's
(DEF b0cb24c7b13d), with its views written again from the grade's
constraints. The top's netlist and layout are the grade's own (DEF
ef53040641eb), from the same floorplan script, so its scan chains are traced
anew.

``make handoff`` collects the grade's views in build/handoff/grade_1100mhz,
beside release 1.1's, by the same rules as section 2. Its constraints are
vihuela_1100mhz.func.sdc and vihuela_1100mhz.shift.sdc at the top and
vihuela_tile_1100mhz.func.sdc at the tile, whose shift constraints are the
1.0 GHz file, since ``scan_clk`` is unchanged. The figures of the grade's
layouts are listed in the following table (run grade_1100mhz_signoff).

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
Setup slack, ``func``, SS                      Top +13.0 ps, tile +102.4 ps
Hold slack, FF                                 Top +9.9 ps, tile +4.8 ps
Flat timing, ``func``                          Setup +2.1 ps at SS, hold +5.6 ps at FF
Register clocks of the top at SS               618 to 676 ps, skew 58.1 ps
Routed instances, fill aside                   Top 54,722 with 5,416 hold cells, tile
                                               26,161
Full-load power, TT (E)                        Top 148.1 mW, tile 7.83 mW
Power ratios                                   Idle 2.5%, one tile 21.9%
Drop of both levels at 1.25 times full load    1.41% (VDD) and 1.77% (VSS), limit 3%
=============================================  ==========================================

The stream inputs carry the least margin: their clock gates' enables are
met by a tree that clocks the gates late, and their hold then needs cells,
so flat setup at SS is +2.1 ps there. At the grade the SoC must keep to the
stream ports' 500 ps budget exactly.

12 Release 1.3
==============

Release 1.3 is release 1.1 with spare cells in both levels and ECO 2 made
on them with metal alone (Vihuela-DFT ECO 2). The ports, pins, outlines,
clock trees, scan chains and supply bumps are release 1.1's. From release
1.3 ``BIST_FAIL`` and ``BIST_FAIL_MAP`` report a failing SRAM while the BIST
runs, and a ``CLEAR`` during a BIST keeps them (interface description,
section 10), so software can read the map at any time.

The tile holds 18 clusters of 15 spare cells and the top 61 (run
vihuela_spares). Every spare is named ``spare_*``, every input is tied low
and every spare flop is on no chain. ``make handoff`` collects release 1.3's
views in build/handoff/release_1_3 by the rules of section 2, with the
spare-cell list of each level (``vihuela_tile.spares.txt`` and
``vihuela.spares.txt``: instance, cell, place in um and orientation). The
top's list marks the 8 spares that ECO 2 uses (run vihuela_eco2). A later
metal-only change takes its cells from these lists, and a change that uses a
spare flop must also stitch it into a chain of its clock domain.


13 Release 1.5
==============

Release 1.5 is release 1.4's tile under a top implemented again from its
RTL with two repairs (interface description, sections 7.1, 8.1 and 8.2).
A ring read cut by a core reset is answered ``DROPPED`` or ``DONE`` with
the register's value, and a tile ``CLEAR`` during a drain lets out only the
record in progress. Software written for earlier releases needs no change.

The top's ports, pins, pin order, outline, macro places and supply bumps
are those of every earlier release. Its sign-off run's frozen table checks
the ports, pins, pin order and outline against release 1.1's top (run
vihuela_repair). Every other part of the
top's layout is new: its netlist, SPEF, timing views, scan chains (section
7) and spare cells. The top holds 62 clusters of 15 spares, one more than
release 1.3's, and ``make handoff-1.5`` collects release 1.5's views in
build/handoff/release_1_5 by the rules of section 2, with both levels'
spare-cell lists. The tile's views are release 1.4's.
