.. ------------------------------------------------------------------------
.. vihuela_top_sram_clock_gates.rst    SRAM clock gates at the top's tree
.. ------------------------------------------------------------------------

====================================
SRAM clock gates and the clock tree
====================================

1 Run
=====

A first trial of the planned clock tree stage (``make cts-top``) ran on the
placed top with the stand-in tile, to check the plan of section 4.1 of the
specification: the SRAM clock pins are taken off while the tree is built and
hang on their gates, on the register tree, afterwards. The stage is not part
of the placement figures, and its results are estimates on placement wires.

2 Cause
=======

After the tree, setup failed by 510 ps and hold by 318 ps. The worst path
started at an SRAM clock, as the following lines of the report show.

::

     1   90.46 1411.65  374.26 1138.17 ^ group[0].u_ram.u_ram_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
               1735.22  641.44 1779.61 ^ group[0].u_ram.u_macro/clk (fakeram7_256x256)

Each SRAM is clocked by the clock gate of its ``expect_ram`` wrapper. The
placer had drawn the gates of the far groups to their enable logic in the
centre (group 0's gate at x = 411 um, its SRAM's clock pin at x = 38 um), so
the gated clock ran some 370 um unbuffered. With the gate moved beside the
pin, the smallest gate still gave the macro's 25 fF clock pin a slew of
392 ps.

3 Fix
=====

After global placement the flow now moves each SRAM's clock gate beside the
macro's clock pin and makes it an ``ICGx4``. The enable, which is data, is
then buffered by repair. The results are listed in the following table.

=================================  ===================  ===================  ===================
Figure                             Gate in the centre   Gate at the macro    ``ICGx4`` at the
                                   (``ICGx1``)          (``ICGx1``)          macro
=================================  ===================  ===================  ===================
Slew at the SRAM clock pin         1,412 ps             392 ps               78 to 89 ps
Worst setup slack after the tree   -510.2 ps            -1.5 ps              +29.1 ps
Total negative slack               -121,183 ps          -1.5 ps              0 ps
Worst hold slack after repair      -318.1 ps            -27.2 ps             +19.0 ps
=================================  ===================  ===================  ===================

The placement slack moved by less than the run-to-run spread (+108.6 ps
against +110.5 ps). With the tile's views the tree stage gave +11.0 ps of
setup and +18.9 ps of hold slack, with the SRAM clocks 700 to 770 ps after
the clock port.

4 Not checked
=============

The tree still has 286 ps of setup skew on ``core_clk``, most of it the
clock gates, which it reaches some 245 ps before the last registers. Hold
repair inserted 8,637 buffers with the stand-in and 3,302 with the tile's
views, most of them on the SRAMs' inputs, whose clocks come late. The lead of each SRAM clock over its tile's expected
register (at most 150 ps) is not yet measured, because the tile's views from
its placed database carry no insertion delay.
