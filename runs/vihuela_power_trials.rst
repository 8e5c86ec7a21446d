.. ------------------------------------------------------------------------
.. vihuela_power_trials.rst    Trials of release 1.4's power recovery
.. ------------------------------------------------------------------------

==================================================
Tile runs: trials of release 1.4's power recovery
==================================================

1 Runs
======

Each trial built the tile again from ECO 1's RTL with a variant of the
power patch, inside release 1.3's outline, by ``make power-tile-layout``
with its settings on the command line and a folder of its own, through
routing, fill and views (about 70 s each). The trial tile was then put into
each group of the ECO 2 top, and the power breakdown and power ratios ran
on the pair with the same dumps' windows as release 1.3 (section 2). Every
fix was judged on the routed tile, since the tile routes in about a
minute. The top's reports of the router on the new tile's views show
whether the frozen top still meets its timing. The trials are listed in
the following table.

=====  ==========================================  ==========  =============================
Trial  RTL patch                                   Tree slew   Other settings
=====  ==========================================  ==========  =============================
A      W1 per byte (32 gates), W2 to W5            40 ps       --
B      As A                                        60 ps       --
C      W1 with one gate for 256 bits, W2 to W5     40 ps       --
D      W2 to W5 (error register as released)       40 ps       --
E      As D                                        60 ps       --
F      As D                                        75 ps       --
G      As D                                        60 ps       power recovery of 100%
H      As D                                        60 ps       tree of BUFx4 to BUFx8
J      As D                                        60 ps       top's budgets, first set
K      As D                                        60 ps       J and scan inputs held 30 ps
L      As D                                        60 ps       J and scan inputs held 15 ps
M      As D                                        60 ps       top's budgets, final set
N      As D                                        60 ps       M and delay cells for hold
P      As D                                        60 ps       M, release 1.3's pins, drain
                                                               outputs held 10 ps longer
Q      As D                                        60 ps       P, readback held 8 ps
V      As D                                        60 ps       P, vias inside the M1 pins
=====  ==========================================  ==========  =============================

2 Results
=========

The results are listed in the following table. Power is the standard cells
at TT in mW, setup and hold are the tile's own at SS and FF from the flow's
reports, and the last two columns are the top's worst setup at SS and hold
at FF on the trial tile's views (release 1.3's tile gives +9.0 and +0.5 ps
in the same reports).

=========  =====  =====  ====  =======  ======  ==========  ==========
Trial      Full   One    Idle  Setup    Hold    Top setup   Top hold
=========  =====  =====  ====  =======  ======  ==========  ==========
1.3        69.12  17.72  1.62  +174.9   +5.6    +9.0        +0.5
A          66.89  17.61  1.62  +144.0   +5.1    --          --
B          65.88  17.49  --    +115.2   +6.0    --          --
C          67.44  --     --    +43.7    +6.6    --          --
D          66.37  --     --    +137.1   +5.9    --          --
E          65.37  17.14  1.62  +141.2   +4.9    -46.1       -8.7
F          67.39  17.51  1.62  +92.5    +6.1    --          --
G          65.29  17.12  1.62  +35.7    +1.7    --          --
H          67.51  17.62  1.62  +112.0   +5.1    --          --
J          --     --     --    +114.5   +2.2    +9.0        -3.4
K          --     --     --    +109.4   +5.1    -12.2       +5.3
L          69.91  19.84  1.62  +107.4   +5.1    +9.0        +5.3
M          67.23  18.34  1.62  +117.1   +5.2    +9.0        +5.3
N          --     --     --    +119.5   +8.2    -56.3       +2.5
P          66.10  17.93  1.62  +128.7   +5.8    +9.0        +2.6
V          66.11  17.95  1.62  +146.0   +6.3    +9.0        +3.8
=========  =====  =====  ====  =======  ======  ==========  ==========

Trial E, the best of the power patch with the tree slew alone, is 5.4%
below release 1.3 at full load. Trial V, the layout of ``make power``,
meets the frozen top and is 4.4% below release 1.3, and its one-tile power
is 0.23 mW (1.3%) above release 1.3's. The 10% target (62.21 mW) is
missed. Trial Q ended with a wiring fault in the tile's final stage and was
not judged. Trials P and V's figures are those of ``make
power-breakdown-1.4`` and their power ratios those of ``make
power-project-checks`` (2.5% and 22.6% for P, 2.5% and 22.7% for V).

3 Findings
==========

**Error register (W1).** Gating the error register per byte took its flops
from 2.85 to 1.04 mW and removed 0.71 mW of hold buffers, but its enables
take the readback XOR, whose outputs pulse about once a cycle because the
readback and the expected slice reach it at different times. The OR trees
on those pulses and the 32 gates' own clock pins added 2.6 mW to the
comparator, so A is 0.5 mW worse than D. One gate for all 256 bits (C) cut
the gates' power but put a 256-input OR in front of one gate and left
43.7 ps of setup. W1 was dropped, and the error register stays as released.

**Clock tree (W6).** A 60 ps slew at SS took the tiles' tree from 9.76 to
8.44 mW (B against A) with clock-pin slew of 44.7 ps at TT. At 75 ps (F) the
flops' internal power rose more than the tree's fell, and the registers
came 13 to 25 ps later than release 1.3's, which the top's clock plan does
not allow. Buffers no larger than ``BUFx8`` (H) needed more levels, put the
registers 45 ps later, and drew more.

**Power sizing.** A power recovery of 100% of the paths (G) gave 0.09 mW for
105 ps of setup and left 1.7 ps of hold at FF. The tile's cells are the
smallest of their function that synthesis may use, so there is little to
size down.

**The frozen top.** The top keeps release 1.3's routed database, whose tree
and hold cells were closed on release 1.3's tile with margins of a few ps.
Trial E's tile meets its own budgets but its drain outputs come up to
120 ps later at FF than release 1.3's, and its readback inputs hold
13 ps less. The top then misses setup at SS into
``u_collector.queue[6].first_data[58]`` by 46.1 ps and hold at FF into tile
7's ``frame_rdata[2024]`` by 8.7 ps. Trials J to M gave the tile's
implementation tighter budgets on those ports (flow/power/tile_budgets.sdc).
J left the top 3.4 ps short of hold on the scan inputs, and K, which held
them 30 ps longer, 12.2 ps short of setup on them. The first set (J and L)
also held the expected slice and the stimulus inputs
longer, which added hold buffers on nets that toggle in every cycle and
cost 4.5 mW. The final set (M) holds only the readback and scan inputs 15 ps
longer and asks 120 ps more of the drain outputs. The top then reads +9.0 ps
of setup and +5.3 ps of hold, but the readback's hold buffers toggle in all
eight tiles in every workload, so full load gains only 1.9 mW and the
one-tile run rises by 0.6 mW.

**The tile's pins.** The tile's own pin placer puts the pins where its cells
pull them, so trials A to N moved 1,039 pins and changed the order of 952,
which the frozen table of the tile's sign-off rejects. Trial P keeps
release 1.3's pins, each placed where release 1.3's DEF has it
(TILE_PINS_DEF). The released pins also gave the tile +128.7 ps of setup at
SS against M's +117.1 ps, and the readback's hold buffers fell from 2.69 to
2.03 mW. With the faster drain outputs the top missed hold at FF on
``drain_data[41]`` by 0.3 ps, so P asks them to hold 10 ps longer. The
spare grid's first row is shifted by a tenth of its pitch, since two
clusters by the south edge found their free sites 2 to 4 um north of their
points and left cells 26.6 um away (24.4 um with the shift).

**Delay cells for hold (W7).** With ``HB1xp67`` to ``HB4xp67`` given back to
repair (N), hold repair placed 4,558 of them in the tile, which moved its
tree and its port timing again, and the top missed setup at SS by 56.3 ps
on the new tile's views. N was not measured for power.

**Vias in the pins.** P's top failed sign-off's DRC on a rule of the kit
that the router does not know (run vihuela_power_signoff): beside an M1
pin the router had put two VIA12 on the M2 tracks above and below it and
joined them with a short M1 wire across the pin, 5,365 times in P's tile
and 10,444 times in release 1.3's, and one of them crossed a cell's V0. In
trial V the router may put its vias inside the M1 pins (VIA_IN_PIN_LAYER),
and the tile holds no such wire. V's tile reads +146.0 ps of setup against
P's +128.7 ps, and its power is P's within 0.02 mW.

4 Not checked
=============

The trials' flat timing, scan shift, four-state simulation and sign-off
were not run on trials A to N. Trials P and V are layouts of ``make
power``, P before the vias in the pins, and their checks and whole runs
are in run vihuela_power_signoff. The trials'
power comes from the flow's extraction of each trial tile with the ECO 2 top
as release 1.3's measurement did.
