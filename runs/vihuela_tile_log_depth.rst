.. ------------------------------------------------------------------------
.. vihuela_tile_log_depth.rst    Fail-log depth set from placed counts
.. ------------------------------------------------------------------------

==============================
Tile run: fail-log depth trial
==============================

The tile's first placement at a fail-log depth of 16 (run vihuela_tile_placed,
commit 92933a8) held 18,025 instances, well short of the planned 23,000. The
depth is the tile's only sizing parameter, so the same flow (``make place-tile
timing-tile``) was run on copies of commit 33ac980, which has the same tile RTL, with
the default of ``FAIL_LOG_DEPTH`` set to 20 and to 22. The figures are from the placed
database with ideal clocks.

The results are compared in the following table.

=====  =========  ======  ==============  ===========  ============  ===========
Depth  Instances  Flops   Area (um2)      WNS SS (ps)  Hold SS (ps)  Hold FF (ps)
=====  =========  ======  ==============  ===========  ============  ===========
16     18,025     7,563   3,856           +75.3        +5.4          +1.6
20     19,832     --      4,359           +122.0       +5.1          +1.5
22     21,182     9,251   4,640           +110.0       +1.2          -0.3
=====  =========  ======  ==============  ===========  ============  ===========

An entry costs about 280 flops and 450 to 675 instances. The clock tree and
hold repair come on top of these counts, so a depth of 22 brings the tile
nearest 23,000 instances. Its 9,251 flops fill the 24 scan chains to 385 or
386 flops each, under the limit of 400, so 22 is also the deepest log that
the tile's scan ports allow. The depth was set to 22 in the RTL, the model and
the tile testbench.

The FF hold figure of -0.3 ps at depth 22 is with ideal clocks and before
hold repair, which the clock tree stage adds.
