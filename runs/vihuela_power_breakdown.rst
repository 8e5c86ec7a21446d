.. ------------------------------------------------------------------------
.. vihuela_power_breakdown.rst    Power breakdown of release 1.3
.. ------------------------------------------------------------------------

=============================================
Block run: power breakdown of release 1.3
=============================================

1 Run
=====

``make eco2-breakdown`` ran the power breakdown on release 1.3's layouts
in the main build, the ECO 2 top (build/eco2/vihuela/final.odb, SHA-256
7841a87a423d) with the spare tile in every group (build/spares/vihuela_tile,
5cdad87fae9f), both extracted by the router. It takes the power ratios' own
dumps (the windows of the workload, one-tile and idle runs on the flat
netlists with zero-delay cells), reads every cell's power at TT with the
functional constraints, and sums it by level, by unit, by class and by
register group. The breakdown's scripts were those of commit 326f63c.

The cells add up to the block's report in each workload, which the script
checks, and the figures match the power ratios of release 1.3 (run
vihuela_release_1_3)::

    == full: 69.116 mW of standard cells, macros 24.773 mW
    == one: 17.715 mW of standard cells, macros 4.039 mW
    == idle: 1.619 mW of standard cells, macros 1.031 mW

A cell whose name carries no unit takes the unit of the registers that it
feeds, or else of the registers that feed it, so a clock buffer goes to
the unit whose flops it clocks most and a port buffer at the top to
``ports``.

2 Figures
=========

The power at full load is listed by class in the following table, in mW,
the eight tiles summed.

======================  =====  =====  =========  =========
Class                   Tiles  Top    Internal   Switching
                                      (tiles)    (tiles)
======================  =====  =====  =========  =========
Clock-tree buffers      10.41  2.59   3.89       6.52
Clock gates             1.05   0.13   0.52       0.53
Flops                   28.27  2.22   25.42      2.83
Combinational logic     11.38  0.58   5.29       6.08
Repair buffers          1.39   2.70   0.21       1.19
Hold buffers            1.08   0.55   0.82       0.26
Port buffers            4.40   2.37   1.68       2.72
Total                   57.98  11.14
======================  =====  =====  =========  =========

The register groups that are clocked in every cycle while their data stay
still are listed in the following table, with the eight tiles' flops, the
clock edges and data changes a flop in a cycle, and their power in mW.

====================================  =====  =====  =====  ====
Group                                 Flops  Clock  Data   mW
====================================  =====  =====  =====  ====
``u_comparator.raw_error``            2,048  0.98   0.000  2.85
``u_comparator.error_mask``           256    0.98   0.001  0.40
``u_sticky.sticky``                   256    0.98   0.000  0.30
``u_signature.signature``             512    0.98   0.046  0.67
``u_fail_log`` pointers and selects   336    1.00   0.002  0.44
====================================  =====  =====  =====  ====

The groups of the stimulus path change their data in half the cycles
(``slice_data``, ``select_data`` and ``frame_wdata``, 2,048 flops each, 4.1
to 4.2 mW), and each slot of the delay line is clocked in a quarter of them
(8,960 flops, 5.94 mW).

The buffers are listed by the transitions of their output in a cycle in the
following table, in mW with their count.

=============================  ===============  ==============  ==============
Buffers                        Under 0.05       0.25 to 0.75    Over 0.75
=============================  ===============  ==============  ==============
Tile, hold                     0.01 (23,859)    0.10 (304)      0.71 (1,104)
Tile, repair                   0.03 (11,258)    1.24 (576)      0.03 (8)
Tile, port                     0.01 (1,592)     4.32 (6,688)    0.05 (32)
Top, hold                      0.00 (1,104)     0.53 (2,273)    0.01 (8)
Top, repair                    0.07 (8,785)     2.29 (1,332)    0.23 (73)
Top, port                      0.00 (222)       2.32 (4,203)    0.03 (16)
=============================  ===============  ==============  ==============

The tile's hold buffers over 0.75 are on the data pins of the error
register, which see 1.1 transitions a cycle in the dumps because the
readback and the expected slice reach its XOR at different times. The top's
toggling repair buffers carry the broadcast word to the eight branches
(1.3 mW), and its toggling port and hold buffers are those of the fabric
data (2,048 output buffers 1.60 mW, 2,048 input buffers 0.69 mW, 2,039
delay cells 0.50 mW).

The top's registers sit 659 to 703 ps into its tree at SS. The six
``register_clock_delay`` buffers that delay it take 0.015 mW and the
eleven ``ring_clock_delay`` buffers 0.003 mW. The 26 cells of the branch
to the tiles' clock pins take 0.30 mW of the tree's 2.59 mW, and the leaf
buffers and nets of the top's own registers most of the rest.

3 Not checked
=============

The dumps come from zero-delay runs. Where two inputs of a gate change in
one time step at different delta cycles the dump holds both transitions,
so some glitches are counted, though not those that real delays would
give. The before and after figures of release 1.4 come from the same runs
and scripts. The units of unnamed cells rest on the rule above, so a cell
shared by two units counts once, for the unit that it feeds most.
