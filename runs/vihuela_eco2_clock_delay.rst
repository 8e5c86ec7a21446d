.. ------------------------------------------------------------------------
.. vihuela_eco2_clock_delay.rst    Clock delay of the ECO 2 top's extraction
.. ------------------------------------------------------------------------

=====================================================
ECO 2: clock delay to beat_count[7] in flat timing
=====================================================

1 Comparison
============

The flat timing of the ECO 2 top put the clock of ``u_stream.beat_count[7]``
8 ps later than the spare base's, although ECO 2 routes no clock net
(Vihuela-DFT ECO 2, section 2). Both tops were timed flat at SS and FF in the
router's timer, as the project's flat check reads them, with the spare tile's
extraction in every tile and the functional constraints. Each top was read
with the extraction of the flow's checks, with new extractions of its final
database and with sign-off's own extraction of its layout. The databases and
reports were those of the main build (spare base b5a1326643b8, ECO 2 top
7841a87a423d, as the checks' source lists give them). Nothing in the build
was written.

The clock path to the register runs from the ``core_clk`` port through the
core clock mux, six delay buffers, eleven levels of the ``_07524_`` tree, the
stream's control gate and one buffer, over 23 nets. The late capture arrivals
at SS add up along the path as follows (ps, delay of the stage and arrival).
ECO 2's extra delay builds up over the path by up to 1.7 ps a stage, most at
the control gate, whose input is the leaf net ``clknet_leaf_24__07524_``::

    pin                                     spare base         ECO 2
    u_core_clock.u_mux/Y                  61.98   107.01    61.37   106.52
    clkbuf_8_2_0__07524_/Y                34.93   544.59    36.38   549.67
    clkbuf_leaf_24__07524_/Y              39.71   656.99    40.65   663.08
    u_stream.u_control_gate.u_icg/GCLK    41.57   698.56    43.27   706.35
    clkbuf_0__07597_/Y                    32.15   730.71    31.96   738.31
    u_stream.beat_count[7]$_DFFE_PP_/CLK   1.80   732.51     2.48   740.79

2 Wires
=======

The 23 nets have the same DEF text in both final DEFs, line for line, and the
nets stand in the same order in both files. In the flow's extraction their
capacitance differs by at most 0.003 fF, all of it to ground, and their
resistance by 9 to 59%. No coupling capacitance of these nets changed, so no
rerouted net lies beside them. The two nets at the register read as follows.

==========================  ==========  ==========  ============================
Net                         Spare base  ECO 2       Resistance, segments
==========================  ==========  ==========  ============================
``clknet_leaf_24__07524_``  9.703 fF    9.704 fF    1,475.9 ohm in 38 against
                                                    1,861.2 ohm in 50
``clknet_0__07597_``        4.970 fF    4.972 fF    2,258.7 ohm in 77 against
                                                    3,224.1 ohm in 107
==========================  ==========  ==========  ============================

Every one of the 43,754 nets that the two tops share has a different resistance
in ECO 2's extraction. Their capacitance differs on 1,085 of them, by more
than 0.1 fF on 39, the largest on the nets that ECO 2 routes. The extraction
cuts a wire into pieces of about 30 to 40 ohm, so the count of segments
follows the resistance.

3 Cause
=======

The extraction takes each layer's resistance from the database, and the
technology LEF of the platform gives none. A database keeps the values that
were set in the session that wrote it, or in the one that wrote the database
it was read from, and a DEF carries none. The spare base is read back from DEF
once its tie nets are routed, and its final stage then sources the platform's
RC script, which sets M1 to M7 and V1 to V8. ECO 2's route and final steps
read the DEF with the LEF alone, so its database holds no resistance at all,
and the extraction guesses every layer's from its size. The log of the ECO 2
top's extraction warns of that for every layer from M1 to Pad, and the spare
base's for M8, M9, Pad and V9 only. The values are compared in the following
table (ohm per square on a metal, ohm per cut on a via layer).

=========  ==========  =======
Layer      Spare base  Guessed
=========  ==========  =======
M1         1.268       0.694
M2         0.832       0.694
M3         0.654       0.694
M4         0.487       0.521
M5         0.463       0.521
M6         0.380       0.391
M7         0.401       0.391
V1 to V3   17.2        27.78
V4, V5     11.8        20.83
V6         8.2         15.63
V7         8.2         19.53
V8         6.3         12.5
=========  ==========  =======

The guess makes the vias 1.6 to 2.4 times as resistive. The tree's nets run
on M4 to M7 and come down to M1 at every pin, so each load is reached through
a stack of vias. Setting the guessed values in a copy of the spare base's
database gave, byte for byte, the extraction of the spare base with no
resistance set. Release 1.1's top database also holds M8 and M9,
which its power grid stage sets, but with those added the extraction of the
ECO 2 top was byte for byte that with the spare base's values.

4 Before and after
==================

The following table gives the late clock arrival at the register's clock pin
at SS and the hold slack into its data pin for each extraction. The ECO 2 top
has its hold pad in every row.

=====================================  ===========  ===========  ==========  ===============
Extraction of the top                  Spare base   ECO 2        Difference  Hold, base and
                                       ps           ps           ps          ECO 2 ps
=====================================  ===========  ===========  ==========  ===============
Flow's checks, as built                732.51       740.79       +8.28       +2.43, +57.67
Both with the spare base's values      732.51       732.52       +0.01       +2.43, +59.18
Both with guessed values               740.79       740.79       0.00        +0.66, +57.67
Sign-off's own, SS                     730.84       730.85       +0.01       -0.35, +53.72
=====================================  ===========  ===========  ==========  ===============

At FF the extraction as built gives 403.52 ps against 412.53 ps (+9.01 ps),
and with the spare base's values both read 403.52 ps. A new extraction of the
ECO 2 database as it stands gave the same arrival and slacks as the checks'
own file. The worst flat slacks in func move as follows (ps).

==========================  =============  =============  =============  ============
Top and extraction          Setup SS       Hold SS        Setup FF       Hold FF
==========================  =============  =============  =============  ============
Spare base, as built        +63.5          +2.4           +252.2         +4.9
Spare base, guessed values  +60.2          +0.7           +250.8         +3.4
ECO 2, as built             +29.8          +1.0           +226.0         +3.4
ECO 2, spare base's values  +29.8          +2.7           +225.6         +5.3
==========================  =============  =============  =============  ============

The 8 ps is therefore an artefact of the flow's extraction of the ECO 2
database and not of its wires, and sign-off's extraction, which starts from
the layout with the same settings for both tops, does not show it. The ECO 2
figures of flat timing recorded so far (hold +1.0 ps at SS, +3.4 ps at FF)
were read with the guessed values.

5 Open points
=============

The hold pad on ``beat_count[7]`` was taken on the first edit's reading of
-0.1 ps, which came with the guessed values. That layout is no longer in the
build, so its hold with the spare base's values was not measured. The spare
base itself reads +2.4 ps on that path with its own values. With sign-off's
extraction of the top, read flat beside the flow's tile extraction, the input
paths from ``s_axis_tvalid`` are near zero on both tops. The spare base reads
-0.35 ps into ``beat_count[7]`` and +0.15 ps into ``beat_count[9]``, and ECO 2
reads -0.11 ps into ``beat_count[9]``. That reading is not a project check, and
sign-off's own timing passes, but it shows the pad is of use there. The flow
was not changed, and the ECO 2 top's flat check was not run again.

ECO 2's routed nets add up to 0.41 fF to a clock net that lies beside them
(``clknet_leaf_2__07581_``, of 2.03 fF), and no clock net of this path.

A later ECO should give its final database the same layer resistances as its
base before the flat check extracts it, by setting them after the DEF is read
or in the extraction itself, and check that both extraction logs warn of the
same layers before it compares two layouts. A hold or setup change of a few
picoseconds between them should then be traced before a cell is spent on it.
