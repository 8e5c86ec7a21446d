.. ------------------------------------------------------------------------
.. vihuela_tile_directed.rst    Directed runs of the tile and mutant draws
.. ------------------------------------------------------------------------

====================================
Directed runs of the tile
====================================

1 Bench
=======

The tile testbench is locked with release 1.1, so the sequences that it does
not reach are run by a second testbench of the same top,
tests/benches/vihuela_tile_directed_tb.sv. It drives the tile at its ports,
keeps its own reference of the interface description (sections 2 to 4) and
checks ``CONTROL``, ``STATUS``, ``COMPARE_COUNT``, the signature, the sticky
bits and every fail record. Its four runs are listed in the following table.

=====================  ==============================================================
Run                    Sequence
=====================  ==============================================================
``reset_raise_lower``  A tile reset in a word's flight, then a raise and a lower
                       ``READ_LATENCY`` within the span that the word would have had
                       (53 sequences, 45 of which must take the lower value)
``lower_held``         A lower value written while a word is held must be dropped,
                       with ``SOURCE`` taken (32 cases, and the edges just outside
                       the word's span, which must take it)
``drain_unselected``   ``select`` falls after each burst, and the words finish and
                       the fail log drains with no register request
``clear_last_slot``    ``CLEAR`` while the record in slot 21 drains, and again once
                       the oldest entry has wrapped past slot 21
=====================  ==============================================================

The sign-off command runs it as an extra bench (signoff/vihuela_tile_eco1_directed.toml
on the ECO 1 sources, signoff/vihuela_tile_directed.toml with the last two
runs on the release 1.0 sources). An extra bench counts in the coverage and
mutant checks, not in the bench check and not at a release, so the landing
checks run lock, design, bench and coverage of the ECO configuration (74 s
at 4 jobs, step ``tile_eco_directed``).

The runs pass on the ECO 1 sources in Verilator and in the team simulator.
On the release 1.0 RTL, which takes a lower value at once, ``lower_held``
fails in both, as it should::

    BENCH FAIL cycle 94, lower_held: record 2 beat 0 is 000000000702e002 with drain_last 0, expected 0000000001042004
    BENCH FAIL cycle 95, lower_held: case 1 (READ_LATENCY 2 lowered to 1 at edge t + 7 of a word): CONTROL 0002, expected 0006

``reset_raise_lower`` also fails there, at its first held-word case, while
its cases that take the lower value pass, as both readings of the rule
predict.

A request comes at least three cycles after the last, so the raise and the
lower can fall within the removed word's span only when the reset's last
edge comes 2 to 5 cycles after the word, before the word enters the RTL's
delay line. The run follows the rule of the interface description, section
3, which counts the word from its presentation.

2 Mutant draws
==============

Each draw is ``signoff run --only mutants`` with and without the directed
bench, at 4 jobs. The following table gives all mutants caught and control
mutants caught.

=========  ====================  ====================  ====================  ====================
Draw       ECO 1, tile bench     ECO 1, with directed  1.0, tile bench       1.0, with directed
=========  ====================  ====================  ====================  ====================
default    30/30, 20/20          30/30, 20/20          30/30, 20/20          30/30, 20/20
seed 2     30/30, 19/20          30/30, 19/20          30/30, 19/20          30/30, 19/20
seed 3     30/30, 18/20          30/30, 20/20          30/30, 18/20          30/30, 20/20
seed 4     30/30, 20/20          30/30, 20/20          30/30, 20/20          30/30, 20/20
=========  ====================  ====================  ====================  ====================

The draw of seed 3 lost its two survivors to the directed runs (lines of
mutants/mutants.csv, ECO 1 sources)::

    96,control,caught,"vihuela_tile_directed_tb.test=drain_unselected,seed=23","build/eco1/src/rtl/tile/vihuela_tile.sv:52: busy inverted in 'select | busy', in the logic of u_root_gate.enable"
    109,control,caught,"vihuela_tile_directed_tb.test=clear_last_slot,seed=24","build/eco1/src/rtl/tile/fail_log.sv:30: 'slot == SLOT_BITS'(DEPTH - 1)' stuck at 0, in the logic of u_fail_log.oldest_slot"

The first draw of seed 3 on the ECO 1 sources with the directed bench left
mutant 110 (``compare_valid`` stuck at 1 in the error register's gate
enable) as a survivor, since the command's proof of it did not end in time.
The same draw run again set it aside, as the draws without the directed
bench did, and gave 20 of 20. The table gives the second run.

3 Not caught
============

The draw of seed 2 keeps one survivor in both configurations (ECO 1
sources)::

    98,control,survived,,"build/eco1/src/rtl/tile/vihuela_tile.sv:52: busy stuck at 1 in 'select | busy', in the logic of u_root_gate.enable"

It keeps the root clock gate open. The registers behind that gate hold
their values while the tile is idle, except the delay line's slot pointers,
which only count against each other. A build of the mutant showed a
difference only for a word presented while ``select`` is 0, which the
interface description (section 2.1) does not allow and for which it
defines no response, so no run tests it.
