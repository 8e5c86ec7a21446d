.. ------------------------------------------------------------------------
.. grade_1100mhz_measure.rst    Release 1.1 timed at 1,100 MHz
.. ------------------------------------------------------------------------

==============================================
Release 1.1 against the 1,100 MHz constraints
==============================================

1 Run
=====

The routed layouts of release 1.1 (tile DEF b0cb24c7b13d, top DEF
d63f61673316) were timed against the grade's constraints before any layout of
the grade was made. The run was made from the working tree of commit 6fffa05
with the grade's constraint files, design descriptions and configurations,
which commit bc309f9 then added unchanged. It consisted of the following
steps.

* A timing-only sign-off run of each level (``--only timing``, each with its
  own output folder) on the release 1.1 files, through ``-D`` settings of the
  grade configurations.
* Flat timing across both levels (``make flat-timing`` on the ECO folders
  with the grade's constraints), in both modes at SS and FF.
* Every top endpoint with less than 100 ps of setup or hold at SS, listed by
  flow/grade/endpoints.tcl on the sign-off run's database and wires, and
  sorted by flow/grade/endpoint_classes.py.

2 Results
=========

The tile passed every timing item at the grade. The top missed setup at SS
in functional mode and passed everything else. The figures of both levels
are listed in the following table (ps).

==========================  =========  =========  =========  =========
Level                       Setup SS   Setup FF   Hold SS    Hold FF
==========================  =========  =========  =========  =========
Tile                        +102.4     +226.1     +6.0       +4.8
Top                         -41.7      passes     +9.1       +3.6
Flat, ``func``              -29.1      +161.0     +0.9       +4.7
Flat, ``shift``             +418.0     +886.8     +10.5      +5.3
==========================  =========  =========  =========  =========

Sign-off's slack check on the top::

    FAIL  slack        35 of 36 items passed, 230 s
            fail setup/func/SS: -0.041672 ns (at least 0), m_axis_tready to u_collector.u_main_gate.u_icg/ENA; 60 of 17146 endpoints miss, by 0.5603 ns in all

The top's failing endpoints by class::

    Check  Class                  Endpoints  Worst ps  Total ps
    setup  stream ports                  16     -41.7    -214.0
    setup  top-tile crossings             1     -25.8     -25.8
    setup  scan                          43     -23.8    -320.6
    60 endpoints below the bound

With the bound at +100 ps the same listing holds 10,256 endpoints, and no
fabric port, SRAM read bus or internal path of the top comes below 0. The
flat run's worst paths are ``u_stream.ready`` to ``s_axis_tready``
(-29.1 ps) and the fail collector's credit register of group 3 through
``drain_ready`` to the tile's fail-log read select (-23.4 ps). The SRAM read
buses keep 339 to 359 ps of setup and 156 to 185 ps of hold, and the SRAM
clocks lag their tiles' registers by 2 to 23 ps at SS and lead by at most
17.7 ps at FF.

3 Not run
=========

No bench, layout or power check ran in these partial runs. A separate
timing of the same files with the plain OpenSTA gave +10.7 ps, not +0.9 ps,
as the flat hold of the paths from ``s_axis_tvalid``. The difference was not
traced, and the flat check's own figure stands.
