.. ------------------------------------------------------------------------
.. vihuela_bist_netlist.rst    March C- BIST over the ring on the netlists
.. ------------------------------------------------------------------------

==============================================
Block run: March C- BIST on the final netlists
==============================================

1 Run
=====

The March C- BIST of the eight SRAMs was run over the register ring on the
top's final routed netlist, with the tile's final netlist in each of the eight
tiles, by ``make bist-netlist`` at commit d8919b7. The top's layout was being
rebuilt at the time, so the run used copies of the two netlists as they stood
at 04:05 on 2026-12-26, before the rebuild wrote the top's next ``final.v``.
The copies are listed in the following table.

======================================  ==========================  ===================  ============  ==========
Copy                                    Source                      Written              SHA-256       Built from
======================================  ==========================  ===================  ============  ==========
build/b1/netlists/vihuela.final.v       build/vihuela/final.v       2026-12-26 03:53:53  ec97bf27e656  230b4c0
build/b1/netlists/vihuela_tile.final.v  build/vihuela_tile/final.v  2026-12-26 00:43:41  2760a9c41563  230b4c0
======================================  ==========================  ===================  ============  ==========

Both checksums equal those of the hand-off manifests written by ``make
handoff`` at commit 230b4c0, so the copies are the signed-off netlists. The
command was::

    make bist-netlist CHECKS_BUILD=build/b1 \
        BIST_TOP_NETLIST=build/b1/netlists/vihuela.final.v \
        BIST_TILE_NETLIST=build/b1/netlists/vihuela_tile.final.v

Without these settings the target takes build/vihuela/final.v and
build/vihuela_tile/final.v, and it is to be run so on the rebuilt top.

The simulator runs the netlists in four states with zero-delay cells, and
every register, latch and SRAM word starts unknown. ``core_clk`` runs at
1.0 GHz and ``ring_clk`` at 100 MHz, both resets are low for the first
100 ns, ``scan_mode`` and ``scan_en`` are 0, the input stream is idle and
``m_axis_tready`` is 1. The bench's ring master sends one frame at a time to
node 8 and ends each access with polls until ``DONE`` (interface
description, section 8.2). It reads ``STATUS``, writes ``COMMAND`` with
``BIST`` and ``CLEAR`` (0x000C), reads ``STATUS`` until ``BIST_DONE`` is 1
with ``BIST_BUSY`` at 0, and then reads ``BIST_FAIL_MAP`` and ``STATUS``.
``CLEAR`` goes with the command because only a ``CLEAR`` takes down the
``BIST_DONE`` and the map of an earlier BIST (interface description, section
9).

The bench also follows the pins of each SRAM macro. Every access is checked
against March C- in write enable, address and, for writes, the all-zero or
all-one word, and each read's data is compared one cycle later with the word
that the March expects. A case passes on the conditions of the following
table.

=======================  ======================================================================
Item                     Condition
=======================  ======================================================================
``BIST_FAIL_MAP``        Known, and exactly the groups of the case's stuck bit set
``STATUS`` at the end    Known, ``PHASE`` 0, ``BIST_BUSY`` 0, ``BIST_DONE`` 1, ``BIST_FAIL`` 1
                         only with a stuck bit, ``LOADED``, ``COMMAND_ERROR`` and
                         ``PROTOCOL_ERROR`` 0
Ring                     Every frame back within 24 ``ring_clk`` cycles with only ``STATUS``
                         changed, ``ring_out_valid`` never unknown, at most 8 ``BUSY`` answers
                         to a request or a poll, at most 100 ``STATUS`` reads
SRAM accesses            2,560 in consecutive ``core_clk`` cycles in March C- order, starting in
                         the same cycle in all eight SRAMs, no unknown ``ce_in``
Read data at the pins    Differs from the March only in the stuck bit's SRAM, in 3 reads for a
                         bit stuck at 1 and in 2 for a bit stuck at 0
Stuck bit                Taken by exactly the drawn SRAM, as the model reports
=======================  ======================================================================

The target fails when a netlist is missing, when the simulation does not run
to its end or when any condition is not met.

2 Cases
=======

The stuck bit is set through the SRAM model's ``+sram_stuckN`` plusarg, which
is off unless given, so the model is unchanged. The seed (``BIST_SEED``,
2607 by default) draws the group, word, bit and value of each stuck case, the
``low`` case from groups 0 to 3 and the ``high`` case from groups 4 to 7. The
results are listed in the following table.

=======  ==============================  ========  =============  ======  ======================  ======
Case     Stuck bit                       Expected  BIST_FAIL_MAP  STATUS  Misreads at the pins    Result
=======  ==============================  ========  =============  ======  ======================  ======
clean    None                            None      0x0000         0x0008  None                    Pass
low      SRAM 0, word 187, bit 186 at 0  Group 0   0x0001         0x0018  2 (r1 of word 187)      Pass
high     SRAM 4, word 145, bit 243 at 1  Group 4   0x0010         0x0018  3 (r0 of word 145)      Pass
=======  ==============================  ========  =============  ======  ======================  ======

The last lines of the ``high`` case were::

    BIST_FAIL_MAP 0000000000010000, STATUS 0000000000011000
        misread sram 4 word 145 expected all 0, read 0008000000000000000000000000000000000000000000000000000000000000
    PASS BIST of vihuela, case high: failing groups expected 4, 0 problems

The stuck cases were also run with seeds 11, 12 and 13, whose draws put
bits stuck at 0 and at 1 in SRAMs 0, 3, 4 and 5. All six failed in exactly
their drawn group and passed the check.

3 Cycles and wall time
======================

The three cases took the same cycles, as listed in the following table. The
BIST itself is the 2,560 accesses. Each ring access takes 22 ``ring_clk``
cycles (a request and a poll of 11 each), which sets the resolution of the
time to ``BIST_DONE``.

===================================================  ==========  ==========
Interval                                             core_clk    ring_clk
===================================================  ==========  ==========
Whole run, from time 0 to the last read              3,694       369
Reset and the wait after it                          170         17
From sending the command to reading ``BIST_DONE``    2,860       286
From sending the command to the first SRAM access    123         --
SRAM accesses, first to last                         2,560       --
===================================================  ==========  ==========

The simulator took 2.6 s, 2.5 s and 1.9 s to compile and run the clean, low
and high cases, and the whole target 20.2 s with the reading of the netlists,
at 4 threads on a shared machine.

After the check was added, ``signoff run signoff/vihuela.toml --only bench``
and ``signoff run signoff/vihuela_tile.toml --only bench`` passed 17 of 17
and 13 of 13 items, with the same bench figures as before, so the SRAM model
behaves as it did in every other use.

4 Faulty cases
==============

The check was seen to fail on each input of the following table, with a
non-zero exit of make.

==========================  =====================================  ===================================================
Case                        Setting                                Message
==========================  =====================================  ===================================================
Expected group set wrong    ``BIST_EXPECT=5`` on the ``high``      ``FAIL BIST_FAIL_MAP 0000000000010000: groups [4]``
                            case                                   ``failed, expected [5]``
Missing netlist             ``BIST_TOP_NETLIST`` naming no file    ``no final top netlist build/b1/netlists/``
                                                                   ``missing.v: make route-top``
Simulator that cannot run   ``SIM`` naming no program              ``simulation failed: build/b1/provoked/``
                                                                   ``bist_clean/sim.log``
Core logic never reset      ``core_rst_n`` held at 1               ``FAIL BIST_FAIL_MAP xxxxxxxxxxxxxxxx is unknown``
==========================  =====================================  ===================================================

The first case was run as ``make bist-netlist-high BIST_EXPECT=5`` with the
netlist settings of section 1, and its pins check also gave ``reads differ
from March C- at the pins of SRAMs [4], expected [5]``. Without a core reset
every answer of node 8 was unknown, no SRAM access was made, and the run took
43.7 s.

5 Coverage
==========

The run covers all six elements of March C- (interface description, section
10) with all-zero and all-one words, through the ring, the node's crossing,
the sequencer, the eight March sequencers, the SRAM port registers and the
checkers of the routed netlist. March C- detects stuck-at, transition and
address-decoder faults and unlinked coupling faults between words, but only
stuck-at faults were injected here, one in each stuck case. Every bit of a
word always holds the same value, so a coupling fault between bits of one word
is found only where it sets a bit against the word written with it. Retention
faults are not found, since the March has no pause, and neither are faults
that show only on a second read of a word, since no element reads a word
twice in a row. The BIST does not use the load path's write data or the
branch of the read bus into the tiles, and its map names only the SRAM.

6 Not checked
=============

The run has no cell delays, so it says nothing of the timing of the SRAM
read bus or the checkers, which flat timing checks. The SRAM model is the
typical-only behavioural model of the testbenches. One phase relation of the
two clocks was run, with both resets released together. Resets during the
BIST, a second BIST without ``CLEAR`` and commands refused during the BIST
are left to the top testbench's BIST run on the RTL.

7 Release netlist
=================

``make bist-netlist`` ran again on the final netlists of release 1.0 (top
netlist sha256 8e83351c9868, tile 2760a9c41563), as part of the release run
(run vihuela_release). All three cases passed with the same seed, the same
failing groups and the same cycle counts as above.
