.. ------------------------------------------------------------------------
.. eco2.rst    Spare cells and ECO 2 of release 1.3
.. ------------------------------------------------------------------------

==========================================================
Vihuela-DFT ECO 2: BIST failures reported while it runs
==========================================================

1 Change
========

Release 1.3 is release 1.1, the 1.0 GHz part, with spare cells added to the
routed databases of both levels and ECO 2 made on them with metal alone. The
1,100 MHz grade keeps the databases of release 1.2.

In releases 1.0 to 1.2 ``BIST_FAIL`` and ``BIST_FAIL_MAP`` change only at the
BIST's end, although each SRAM's checker finds its first mismatch as soon as
the failing word is read. Software therefore waits 2,560 cycles and more to
learn that an SRAM has failed. After ECO 2 a checker's registered mismatch
sets its SRAM's bit in ``BIST_FAIL_MAP``, and ``BIST_FAIL``, at the second
``core_clk`` edge after it, and both hold until ``CLEAR`` as before. A
``CLEAR`` written while a BIST runs leaves both as they are. ``BIST_DONE``, the collection
over several BISTs and every other register behave as in release 1.1. The
interface description, section 10, states the rule at the ring.

2 Logic
=======

The status registers take each checker's ``failed`` output at every edge of
a BIST from the third on, which the sequencer marks as ``bist_collect``
(``bist_busy`` set, and neither ``bist_start`` nor the ``started`` register of
a March sequencer). In the first two cycles the checkers still show the last
BIST's fails, since they clear them at the edge that ends the second cycle.
Without the two terms a BIST that follows a failing one, after a ``CLEAR``,
would take up the old fails again. The eight March sequencers start together,
and group 4's lies next to the status registers, so its ``started`` register
becomes an output of its module and an input of the sequencer. A ``CLEAR``
performed while the fails are collected leaves ``BIST_FAIL`` and
``BIST_FAIL_MAP`` as they are. At every other edge it clears them, as in
release 1.1. The checkers and ``BIST_DONE`` do not change.

The change is planned on release 1.1's routed netlist of the top, whose names
the spare base keeps. Each ``BIST_FAIL_MAP`` bit is an OAI21 whose inputs are
the bit itself, a NAND2 of the clear term with the end of the BIST, and an
AO21 of the checker's fail, the bit and a term of the end of the BIST and the
reset. ``BIST_DONE`` shares the NAND2 and the AO21's last input, and keeps
them. Each map bit's OAI21 takes the clear-or-reset term in place of the
NAND2, and its AO21 takes ``bist_collect`` inverted or the reset in place of
the end of the BIST. Then a ``CLEAR`` outside the collection clears a map
bit, and during it the bit keeps its value and gains its checker's fail. ``BIST_FAIL`` needs the
same rule on the OR of the eight fails, and takes a new gate pair in place of
its old next-state gate, which is left driving nothing. The following table
lists the cells that the change takes from the spares.

==========================  =====  ==============================================================
Function                    Spare  Inputs and loads
==========================  =====  ==============================================================
Start or started            NAND2  ``bist_start`` inverted and group 4's ``started`` inverted
``bist_collect``            NOR2   ``bist_busy`` inverted and the NAND2 above
Not collect, or reset       NAND2  ``bist_collect`` and the reset inverted; into the AO21 of each
                                   map bit and the ``BIST_FAIL`` gate
``BIST_FAIL`` upright       INV    The register's inverted output
Any fail                    INV    The AND of the eight inverted fails
Fail kept or taken          AOI21  Any fail and ``bist_collect``, or ``BIST_FAIL``
Next ``BIST_FAIL``          AOI21  Clear or reset and not collect, or the AOI21 above; into the
                                   register's data pin
==========================  =====  ==============================================================

The change uses 7 spare cells from the two clusters nearest the status
registers above groups 3 and 4, adds no register and changes no clock gate.
The registers that it changes sit behind the sequencer's status clock gate,
whose enable holds ``bist_busy`` and ``bist_start`` and so is on at every
edge that the collection needs.

The edited top's flat timing read -0.1 ps of hold at SS on the stream
input ``s_axis_tvalid`` into ``u_stream.beat_count[7]``, where the spare
base reads +2.4 ps and release 1.1 +0.9 ps. The edited top's extraction
gives the top's clock tree 8 ps more delay to that register than the spare
base's, from the same clock wires, with the same wire capacitance on the
leaf net (9.704 fF against 9.703 fF) but its wires cut into more resistor
segments. The difference lies in the database and not in the wires. The
edited top's database is read from DEF, which carries no layer resistance,
and none is set in it afterwards, so the flat check's extraction guesses
every layer's resistance from its size, with the vias 1.6 to 2.4 times as
resistive as the platform's values that the spare base's database holds.
With those values set, the edited top's clock reaches the register within
0.01 ps of the spare base's, and its flat hold at SS reads +2.7 ps with the
pad described below. Sign-off's own extraction gives both tops the same clock
delay (run vihuela_eco2_clock_delay). The pad was taken on the first reading
and stays, since the input paths into ``beat_count`` lie within 0.4 ps of
zero hold in a flat reading of sign-off's extraction. ECO 2 puts a spare
``BUFx2`` in front of that register's data pin, from the cluster 20 um north
of it, and its data net, which moves at both ends, is drawn again from its
pins. A second pad, on ``beat_count[9]`` at +0.4 ps, left that register
4.6 ps of setup and was taken out again. The change then takes 8 spares, and
41 pins change nets: 18 of release cells, and 15 inputs and 8 outputs of
spares.

Every net that gains or loses a pin was chosen with wires on M1 to M4 only in
release 1.1, so that the change can be routed with every layer from V4 up
held. Several nets of the same function are routed higher (the buffered
reset, the inverted clear term, the start pulse and each map bit's buffered
output) and are left alone. The inverted map bits of groups 0 and 1 reach
M5, which is why the AO21's map input stays where it is.

3 Spare cells
=============

3.1 Mix
-------

Every cluster holds the same set of cells, all RVT, as listed in the
following table. A metal-only change adds no cell, so the buffers and the
delay cell are there to fix a hold miss as well as to drive.

=============  =====  ====================================================
Cell           Count  Use
=============  =====  ====================================================
``INVx2``      2      Inversion
``BUFx2``      2      Buffering, hold
``HB4xp67``    1      Delay for a hold fix
``NAND2x1``    2      Logic
``NOR2x1``     2      Logic
``AOI21x1``    1      Logic
``OAI21x1``    1      Logic
``XOR2x1``     1      Parity and compare logic
``SDFHx1``     1      Spare register, of the design's scan flop type
``TIEHIx1``    1      Tie high
``TIELOx1``    1      Tie low
=============  =====  ====================================================

A cluster is 15 cells, 108 placement sites and 1.57 um2. ``HB4xp67`` is the
delay cell that the top's hold repair takes most. The count of the top's hold
cells leaves the spares out.

3.2 Count and placement
-----------------------

Clusters are placed on a regular grid over each level's logic area, each at
the nearest place with enough free sites in adjacent rows, and never over a
macro, its halo or the port strips' buffers. The pitch is chosen so that
every logic cell has a cluster within 25 um in the tile and within 50 um at
the top, counted as the Manhattan distance between the centres. At the top
the logic lies in the band above the tiles, east of each SRAM and in the north
strip, and in the south port strip under the tiles. The count that this
gives is 1 to 2% of each level's logic cells, taps and fill aside: 25,081 in
the tile and 36,049 at the top of release 1.1, so 251 to 502 and 361 to 721
spare cells. At the top the reach took more: 50 um over the band, the
channels between the tiles and the south port strip needs 55 clusters even
in a free cover of the cells and 61 on a regular grid, so the top's share is
bounded at 3% (design review, case P2). The spare report (section 5) gives
the count, the share, the reach from every logic cell and the cost of each
level, and its figures name their run.

3.3 Ties and scan
-----------------

Each cluster has its own ``TIEHIx1`` and ``TIELOx1``. Every input of every
spare gate and register is tied to the cluster's tie-low net, so every spare
output is static and draws leakage only. The spare register has its clock,
data, scan input and scan enable tied low. It is on no scan chain, is never
clocked, and the chain definitions of the hand-off list each spare register
apart from the chains. Spare outputs are left unconnected. The spares carry
names beginning ``spare_`` and are marked don't-touch, so that no later repair
uses or moves them.

A spare is in use once an input has left its tie net. A change that takes a
spare register into use must clock it from a leaf of the clock gate that its
function sits behind, and stitch it into the nearest chain of its clock
domain, with that chain's length and polarity in the chain lists changed and
the scan shift check run again. The chain definitions fail on a spare
register whose clock, data or scan pins are no longer tied low.

3.4 Cost
--------

The spares cost area, leakage and utilization only, since their inputs never
switch. The spare report gives their cell area and the utilization of each
level before and after, and the leakage at SS and TT from the cells'
Liberty.

4 Physical method
=================

4.1 Spare base
--------------

The spares are added by ``make spares`` to the routed and filled databases
of release 1.1, in a build folder of their own. The fill is removed only where
a cluster goes and placed again in every gap afterwards. Every released cell
keeps its place, and every released net keeps its wires, which the stage
proves net by net against the released DEF. Only the tie nets are routed. The
tile's spares reach all eight copies at the top through its GDS and views, and
the top's spare base is built on them.

4.2 ECO 2
---------

``make eco2`` starts from the spare base's routed top, checked by the DEF's
checksum, and adds, moves and removes no cell. It disconnects the chosen
spares' inputs from their tie nets and connects them as planned, moves the
pins that the change takes from their old nets, and routes only the changed
nets, with the router's top layer at the highest layer that the change needs.
Every other net keeps its wires. Every layer above that layer, and its vias,
keeps every shape, so only the masks of the layers that the change needs are
made again. The tile of release 1.3 is the spare base's tile, which make
checks by its DEF's checksum.

5 Tests
=======

The spare report counts each level's spares by type, checks that every
cluster is whole, and measures the reach from every logic cell and the spare
share against the limits of section 3.2. It is seen failing on an
incomplete cluster and on a cell out of reach. It also writes the spare-cell
list of the hand-off, in which a spare in use is marked as such. Whole
clusters are required of the spare base alone, since ECO 2 takes cells from
two of them.

The top testbench gets a run of its own through a patch, beside ECO 1's. It
polls ``STATUS`` and ``BIST_FAIL_MAP`` during a BIST with a stuck bit, and
expects the stuck SRAM's bit and ``BIST_FAIL`` while ``BIST_BUSY`` is still 1,
and it writes ``CLEAR`` during a BIST that follows a failing one. The run is
expected to fail on release 1.1's RTL.

The reference model has no ECO 2 patch, since nothing that it predicts
changes. It covers the tile's generators and comparator, with the masks,
signature, sticky bits and fail log, and the load order and fail-record
format, and it writes the session vectors that both testbenches read. It has
no model of the top's registers, and its March C- sequence serves only its
own tests. The top testbench judges every BIST result by itself. The expected
``BIST_FAIL_MAP`` and ``BIST_FAIL`` come from the run's stuck-bit arguments,
which are also those given to the SRAM models, and the read at which each
stuck bit first fails comes from the March order of the interface
description, section 10. The vectors only record the stuck bits that their
expected slices assume, and the testbench checks them against the run's. The
vectors of ECO 2 are therefore those of ECO 1, file for file.

6 Sign-off
==========

The spare base of each level and the ECO 2 top have sign-off configurations
of their own, which include the locked limits of release 1.1. The spare
base's ``[frozen]`` tables compare its layouts with release 1.1's and keep
placement, pins, pin order, outline and clock tree, with the spares excepted.
Their goal on cells added is the spare count less the TIEHI cells, which
drive no net, since every spare input is tied low, and which the sign-off
command therefore does not count. The ECO 2 top's compares its layout with the
spare base's and keeps the base layers, the pins, the outline and the held
layers. Equivalence proves the ECO netlist against the synthesis of the
patched RTL. The project's own checks run on the ECO 2 netlists as on the
earlier releases', with a BIST case that reads the report while the BIST runs.
