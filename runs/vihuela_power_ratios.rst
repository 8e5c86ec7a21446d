.. ------------------------------------------------------------------------
.. vihuela_power_ratios.rst    Power of the three workloads on the routed block
.. ------------------------------------------------------------------------

================================================================
Block run: power ratios of the idle, one-tile and full-load runs
================================================================

1 Run
=====

The power ratios of the specification, section 8, were measured by
``make power-ratios`` at 4 threads, as the last step of ``make signoff`` in a
clean checkout of commit 230b4c0, on the same layouts as the flat timing run:
the routed top build/vihuela/final.odb of 2026-12-26 01:05:52 (SHA-256
2865839fd518) and the routed tile build/vihuela_tile/final.odb of 00:43:41
(8eb950d5901c, netlist build/vihuela_tile/final.v). Both levels' wires were
extracted by the router.

Each run of the top testbench first ran on the RTL, where a wrapper of the
bench found its window. It then ran on the flat netlists from unknowns with
zero-delay cells, and dumped that window alone. A compare window spans the
frame write strobes, and the idle window the bench's own ``idle_start_ns``
and ``idle_end_ns`` marks. The netlist runs checked that their strobes began
where the RTL's did. The windows are listed in the following table.

============  ==========================  ==================  ======  ====================
Workload      Bench run                   Window (ns)         Cycles  Strobes
============  ==========================  ==================  ======  ====================
Full load     ``+test=workload +seed=1``  8,947.5 to 9,203.5  256     256 in every group
One tile      ``+test=one_tile +seed=2``  8,497.5 to 8,753.5  256     256 in group 5 alone
Idle          ``+test=idle +seed=3``      372 to 3,372        3,000   None
============  ==========================  ==================  ======  ====================

Power was then found at TT with the functional constraints, the clocks
propagated and every pin of the block taking its activity from the dump
(1,017,499 pins, none left out).

2 Power
=======

Each SRAM is counted at 0.5 mW disabled and 8 mW reading in every cycle, in
proportion to the cycles in which its clock pin toggled. The SRAM figures are
therefore estimates. The power of each workload is listed in the following
table, in mW.

============  ==========  =============  =====  =====  =====  ======  =============
Workload      Sequential  Combinational  Clock  Cells  SRAMs  Total   SRAMs reading
============  ==========  =============  =====  =====  =====  ======  =============
Full load     30.48       26.40          14.16  71.04  63.77  134.81  7.97
One tile      5.10        10.10          3.38   18.58  11.47  30.05   1.00
Idle          0.06        0.04           1.52   1.62   4.00   5.62    0.00
============  ==========  =============  =====  =====  =====  ======  =============

The SRAM clocks show 255 of the 256 reads of a compare window, because one
read falls on an edge of the window. The ratios are listed in the following
table.

=============================================  =======  =====  ======
Ratio                                          Value    Limit  Result
=============================================  =======  =====  ======
Idle standard cells over full-load cells       2.3%     15%    Pass
One tile over full load, SRAMs included        22.3%    25%    Pass
=============================================  =======  =====  ======

In the terms of the specification, section 8.1, the one-tile cells take
18.58 mW against an allowance of 0.25 x 71.04 + 4.5 = 22.26 mW, which leaves
3.7 mW. Idle power is almost all in the clock tree up to the closed gates.

3 Earlier layouts
=================

The check also ran on the first top's global routes of 21:31:14 with
estimated wires, on the first routed top of 21:39:28 (SHA-256 35529c40197a,
commit 9ab1283), and on an intermediate layout of commit e079e41 (SHA-256
fd4464309d58) whose netlist had been synthesized on an older tile view. The
figures of the four runs are listed in the following table.

=======================  =============  ==============  ==============  ==============
Figure                   First top,     First top,      Intermediate,   Final top,
                         global routes  routed          routed          clean build
=======================  =============  ==============  ==============  ==============
Full-load cells, mW      71.12          71.01           71.15           71.04
One-tile cells, mW       18.95          18.87           19.09           18.58
Idle cells, mW           1.71           1.59            1.60            1.62
Idle ratio               2.4%           2.2%            2.2%            2.3%
One-tile ratio           22.5%          22.5%           22.6%           22.3%
=======================  =============  ==============  ==============  ==============

4 Not checked
=============

The activity comes from zero-delay runs, so glitch power is left out. The
SRAMs' own figures of their Liberty (24.8 mW at full load) are replaced by the
model above. The one-tile ratio is the closest to its limit, and it rests on
that model.
