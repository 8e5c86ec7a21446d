<!-- ------------------------------------------------------------------------
  README.md    Vihuela-DFT, status and use
------------------------------------------------------------------------- -->

# Vihuela-DFT

Vihuela-DFT is the production-test path of the embedded FPGA array in a
SmartNIC SoC. It takes compressed structural patterns and expected readback
over a 128-bit AXI4-Stream input, expands each 64-bit word into 256-bit frame
slices for the array's eight column groups, writes them through the fabric's
frame interface, checks the readback against expected slices held in eight
256 x 256 SRAMs, and returns fail records over a 64-bit AXI4-Stream output. A
16-bit register ring on its own clock configures it and runs a March C- BIST
of the SRAMs. The top level `vihuela` holds eight copies of the hardened tile
`vihuela_tile`, the SRAMs and its own logic, in ASAP7 at 1.0 GHz, with a
speed grade at 1,100 MHz. From release 1.3 both levels carry spare cells for
metal-only changes.

![Routed top level of release 1.5, tiles along the south edge and SRAMs above them](runs/vihuela_repair_routed.png)

## Release 1.5: top repairs

Release 1.5 is release 1.4 with two faults of the top's RTL mended and the
top implemented again. Its tile, ports, pins, pin order, outlines, targets
and locked limits are release 1.4's.

- A ring read cut by a core reset is answered `DROPPED`, or `DONE` with the
  value that the register held. Earlier releases reloaded a node's read
  data at every edge of the target's reset, so such a read could be
  answered `DONE` with the reset value (interface description, sections
  8.1 and 8.2).
- The fail collector holds beats of at most one record of each group, so a
  tile `CLEAR` during a drain lets out only the record in progress
  (sections 7.1 and 14). Earlier releases could take the first beat of a
  group's next record while the previous one waited for the output, and
  that record then left as well.

The repairs are eco/repair_rtl.patch, applied after ECO 1's, ECO 2's and
the power patch, and the top testbench's runs `read_reset` and
`clear_drain` are eco/repair_top_bench.patch, applied after the locked
bench patches. Both runs fail on the RTL before the repair and pass after
it. `make repair` builds the top again by the top's own rules from release
1.0's floorplan, outline, macro places, pins, grid and scan plan, on the
repaired RTL and release 1.4's tile, with an ECO stage for hold on the
routed database and 62 spare clusters placed again (run vihuela_repair).
The collector's `drain_ready` now comes from one flop per group, since an
AND after the credit flops left the first layout 78 ps short of setup.

Both levels end **SIGNOFF PASS** in whole runs in the main build, the tile
(release 1.4's, 29 passed) and the new top (30 passed, its frozen table
keeping release 1.1's ports, pins, pin order and outline), and the
project's checks pass on the new netlists (run vihuela_repair). Flat
timing first read -0.6 ps of hold at FF on fabric read bits, so the ECO
stage times those inputs 10 ps harder. The top's setup at SS is +36.8 ps
and its hold +5.3 ps, against release 1.4's +12.3 and +3.6 ps. Its cells
take 11.58 mW at full load against the ECO 2 top's 11.14 mW, so the power
target of release 1.4 stays missed (66.57 mW of cells at full load).
Release 1.5 is commit c4540c5. Its release run, `make signoff` in a fresh
clone with an empty build folder, made every DEF again with the main
build's checksum and ended with both whole runs at SIGNOFF PASS (the top's
31 passed, its record item included), the project's checks and the
hand-off, in 135 minutes (run vihuela_release_1_5).

ECO 2's metal change (flow/eco2, `make eco2`) and release 1.4's copy of the
ECO 2 top (`make power-top`) are no longer part of `make`, `make signoff`
or the landing checks, since release 1.5 carries ECO 2 in its RTL. They
stay in the tree and run at commit bb2d260, where `make power` made the
ECO 2 top again in the main build with its release checksum. Their whole
sign-off runs are runs vihuela_release_1_3 (commit 872528b) and
vihuela_power_signoff. `make signoff-1.3` and `make signoff-1.4` keep their
targets, but were not run at later commits. ECO 2's patches of the RTL and
the top testbench stay in the build, since every later patch applies after
them.

## Release 1.4: power recovery

Release 1.4 is release 1.3, the 1.0 GHz part with ECO 1, the spares and
ECO 2, with its tile implemented again for power. Its function, ports,
pins, pin order, outlines, targets and locked limits are release 1.3's, and
the 1,100 MHz grade keeps release 1.2's databases. The plan is the power
recovery description (Vihuela-DFT release 1.4: power recovery), reviewed
in design review cases Q1 to Q8. The target of at least 10% less
standard-cell power at full load at TT (at most 62.21 mW against 69.12 mW
in the power-ratio report of run vihuela_release_1_3) is missed, and the
one-tile power is 1.3% above release 1.3's. Both stand in signoff/pending.
The tile ends SIGNOFF PASS. The top's last whole run failed only on the
pending row of four DRC markers that the router's vias had left in the
previous tile, and that the new tile no longer has. With the row removed,
a run of the DRC check alone passed, but no whole run of the top has
passed in one piece, so release 1.4 is not yet signed off, and it has no
release run yet.

Release 1.3's power was first broken down by level, unit, class and
register group on the power ratios' own dumps (`make eco2-breakdown`, run
vihuela_power_breakdown). The tiles take 57.98 of the 69.12 mW. The
following table gives the classes at full load in mW, the eight tiles
summed, for release 1.3, the best trial and release 1.4's layout (run
vihuela_power_trials, trials E and V, the latter by `make
power-breakdown-1.4`).

| Class | Release 1.3 | Trial E | Release 1.4 |
|---|---|---|---|
| Tiles: clock-tree buffers | 10.41 | 8.67 | 8.25 |
| Tiles: clock gates | 1.05 | 0.89 | 0.85 |
| Tiles: flops | 28.27 | 26.76 | 26.75 |
| Tiles: combinational logic | 11.38 | 11.33 | 11.32 |
| Tiles: repair buffers | 1.39 | 1.45 | 1.37 |
| Tiles: hold buffers | 1.08 | 0.77 | 2.03 |
| Tiles: port buffers | 4.40 | 4.37 | 4.40 |
| Tiles, total | 57.98 | 54.24 | 54.97 |
| Top, total | 11.14 | 11.13 | 11.14 |
| Block, full load | 69.12 | 65.37 | 66.11 |
| Block, one tile | 17.72 | 17.14 | 17.95 |
| Block, idle | 1.62 | 1.62 | 1.62 |

The tiles' units at full load are listed in the following table, in mW, the
eight tiles summed (runs vihuela_power_breakdown and vihuela_power_trials).

| Unit | Release 1.3 | Release 1.4 |
|---|---|---|
| decompressor | 13.25 | 12.78 |
| frame_writer | 14.55 | 13.94 |
| delay_line | 11.26 | 11.08 |
| readback_comparator | 13.40 | 13.47 |
| mask_table | 0.73 | 0.48 |
| signature_register | 1.14 | 0.70 |
| sticky_fail | 0.76 | 0.27 |
| fail_log | 2.44 | 2.00 |
| tile_registers | 0.44 | 0.21 |
| root clock gate | 0.02 | 0.05 |

The power patch (eco/power_rtl.patch, applied after ECO 1's and ECO 2's)
clocks the error mask, the sticky bits, the signature and the fail log's
pointers and selects only when their value would change. Every register
holds release 1.3's value at every edge, and the locked tile and top
testbenches pass on the patched RTL. `make power` builds the tile again
from that RTL inside release 1.3's outline, with release 1.3's pins placed
where its DEF has them, a 60 ps clock-tree slew and tighter budgets on the
ports where the frozen top needs release 1.3's timing
(flow/power/tile_budgets.sdc), with its vias inside the M1 pins. It places
release 1.3's 18 spare clusters on it (reach 24.7 um) and puts it into the ECO 2 top's routed database, whose
layout it keeps on every layer. Gating the error register was dropped,
since its enables on the readback XOR cost more than it saved (trials A to
D). Inside the frozen top the readback needs its hold delay again, which
toggles in every workload, so release 1.4 saves 3.01 mW (4.4%) at full
load, its tiles' hold buffers take 2.03 mW against 0.77 mW in trial E, and
its one-tile power is 0.23 mW above release 1.3's. The routed tile of
release 1.4 is drawn in runs/vihuela_tile_power_routed.png (`make
picture-routed-tile` on build/power/spares/vihuela_tile).

## Release 1.3: spare cells and ECO 2

Release 1.3 is release 1.1, the 1.0 GHz part, with spare cells added to the
routed databases of both levels and then ECO 2 made on them with metal
alone (Vihuela-DFT ECO 2). The 1,100 MHz grade keeps release 1.2's
databases. Every target and locked limit is release 1.1's.

Every cluster of spares holds the same 15 cells: two inverters, two
buffers, a delay cell, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a
scan flop and its own tie-high and tie-low cells. Every spare input is tied
low, and the spare flops are on no scan chain, with their clock and scan
pins tied (specification, sections 5.4 and 7). `make spares` places the
clusters on fill sites of release 1.1's routed tile and top, keeps every
released cell and every released net's wiring, and routes only the tie nets
(run vihuela_spares). The tile holds 18 clusters (270 cells, 1.08% of its
logic cells), each logic cell within 24.7 um of one, and the top 61 clusters
(915 cells, 2.54%), each logic cell within 49.1 um. The top's share is above
the 1 to 2% first planned, since a 50 um reach over its band, channels and
south port strip took 61 clusters, and the plan bounds it at 3% (design
review, case P2). The spares cost 28.3 um2
and 0.34 points of utilization in the tile and 96.1 um2 at the top, and
356 nW of leakage at SS in each tile and 1,208 nW at the top.

ECO 2 reports BIST failures while the BIST runs: an SRAM's bit in
`BIST_FAIL_MAP`, and `BIST_FAIL`, are set at the second core cycle after
its checker's registered mismatch, and a `CLEAR` written during a BIST
keeps them (interface description, section 10). The RTL, model and
testbench changes are patches in eco/ beside ECO 1's, applied on top of
them in build/eco2/src. `make eco2` reconnects 8 spare cells on the spare
base's routed top: 7 make the new next state of `BIST_FAIL` and
`BIST_FAIL_MAP`, and one buffer is a hold pad that flat timing asked for.
41 pins change nets, 22 nets are routed, and no cell is added, moved or
removed. The change is routed on M1 to M3, with stubs trimmed on M3 and M4,
so only the seven masks of M1 to M4 and V1 to V3 change, and V4 to M9
keep every shape. The tile is the spare base's tile, which make checks by its DEF's
checksum (run vihuela_eco2).

Release 1.3 is commit 872528b. Its release run, `make signoff` in a fresh clone
of that commit with an empty build folder, rebuilt release 1.0 and ECO 1
byte for byte, built the spare base and ECO 2 with the main build's DEFs,
and ended with the whole runs of the spare tile, the spare top and the ECO 2
top at SIGNOFF PASS, the project's checks on the ECO 2 netlists and the
hand-off, in 140 minutes (run vihuela_release_1_3).

## Release 1.2: the 1,100 MHz grade

Release 1.2 is release 1.1's function signed off with `core_clk` at
1,100 MHz (period 0.909 ns), for the SoC's fast bin. Every other target is
unchanged: the absolute port budgets, uncertainty, corners and OCV, the
latency of 5 cycles, outlines and die areas, layers, chain lengths, gated
share, SLVT share, power ratios and the IR budget, with power taken at
1,100 MHz. The locked limits are signoff/vihuela_tile_1100mhz.limits.toml
and signoff/vihuela_1100mhz.limits.toml, and the grade's configurations
carry the same names without `.limits`. Its constraints are written from the
1.0 GHz files by `make grade-sdc` (constraints derivation, section 6), and it
builds in build/grade_1100mhz by the levels' own scripts, so the 1.0 GHz
releases and their databases do not change.

Release 1.1 was first timed at the grade (run grade_1100mhz_measure). The
tile met it as it stands (+102.4 ps of setup at SS), so the grade's tile is
release 1.1's routed tile with its views written again. The top missed on
60 endpoints by up to 41.7 ps: stream inputs into clock-gate enables near
the tree's root, the credit flops into the tiles' `drain_ready`, and the scan
inputs into the tiles. The plan was reviewed (design review, cases G1 to
G6), and the top was implemented again from its floorplan script at 909 ps,
three times, with a scripted hold ECO on the routed database (run
grade_1100mhz_top). No RTL change was needed.

Release 1.2 is commit 2495c4f, whose `make signoff` in a clean checkout
ran to the end in one invocation (run vihuela_release_1_2): release 1.0
rebuilt byte for byte, release 1.1 signed off as before, the grade's tile
and top built with the DEFs of the main build, both grade levels
**SIGNOFF PASS** (28 and 30 items passed), the project's checks passing on
the grade's netlists, and the hand-off of both releases, in 4 hours
35 minutes. The grade's first whole runs, in the main build, gave the same
figures (run grade_1100mhz_signoff). Later commits add the directed tile
testbench and documents, and change no file that a release builds from.

The grade's top has 5,416 hold cells against release 1.1's 3,478 and 54,722
instances against 52,792. The hold ECO pads every end to 20 ps as the router
reads it, which covers the router's 8.7 ps of optimism at FF and its
reference register for the stream inputs, and it added 1,998 cells. Flat
setup at SS is +2.1 ps, on the stream inputs, whose clock gates are clocked
late by a tree that waits for these inputs.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1 applied to its routed databases
(Vihuela-DFT ECO 1, section 1). A `CONTROL` write that lowers
`READ_LATENCY` while the tile's delay line holds a word is now dropped, and
`CONTROL` reads back the value held, so software may write `CONTROL` at any
time and every word is still compared exactly once. Before the ECO a lower
value took effect at once and could skip a compare, so software had to lower
it only while `BUSY` was 0.

The released RTL and scripts are unchanged and locked, and `make` still
rebuilds the release 1.0 databases byte for byte. The RTL, model and
testbench changes are the patches in eco/, which make applies to a copy
under build/eco1. The ECO adds 8 cells to the routed tile beside the two
`latency_code` registers, moves and removes none, and reroutes 26 nets. The
top keeps its routed layout of release 1.0, which make's start check proves
by the DEF's checksum, and only its GDS and views take the new tile. Both
ECO levels have their own sign-off configurations
(signoff/vihuela_tile_eco1.toml and signoff/vihuela_eco1.toml) with the same
locked limits. The tile's holds a `[frozen]` table against the release
layout and the ECO's goals. The top is not an ECO level, so its
configuration runs every check of a whole run without them. The record of
the ECO is run vihuela_eco1.

Release 1.1 is commit 6fffa05, whose `make signoff` in a clean checkout ran
to the end in one invocation (run vihuela_release_1_1): release 1.0 rebuilt
byte for byte, the ECO applied, both ECO levels **SIGNOFF PASS**, the
project's checks on the ECO netlists and the hand-off. Later commits add
the 1,100 MHz grade and change no file that release 1.1 builds from, apart
from flow scripts whose changes leave release 1.0's and 1.1's DEFs byte for
byte as they were.

A block owner should know the following before taking the block on.

- The SRAM model is typical only and the kit ships no layout of it. Every
  figure that rests on it (read bus timing, SRAM power, the drop near the
  SRAMs) is an estimate, and the SRAMs are black boxes to DRC and LVS.
- The port budgets count from the mean clock arrival at the top's own
  registers. The top's registers are balanced to the tiles' registers at FF,
  and come 24 ps (flat timing's means) to 36 ps (the router's reading) after
  them at SS, which the tile's own port budgets do not allow for (design
  review, cases C2 and G2). The top's sign-off and flat timing
  check the real paths.
- Hold margins are thin: +3.6 ps at the top (FF), +4.8 ps in the tile, and
  +0.9 ps in flat timing across both levels, where the reference register of
  the port budgets moved by 2 ps with the ECO tile's views (run vihuela_eco1).
- Sign-off's DRC samples 388 of the top's 1,938 windows on each run.
- The block holds 262,080 instances against the plan's 210,000: the top's
  16,727 tap cells over its die and 3,478 hold cells, 2,052 of them one on
  each fabric read bit.

## Release 1.0

Release 1.0 is commit 1448864, signed off in run vihuela_release: both levels
SIGNOFF PASS from a clean checkout, with the project's checks on the final
netlists. Its configurations (signoff/vihuela_tile.toml, signoff/vihuela.toml)
still run, by `make signoff-1.0`.

## Targets and results

The following table gives the targets for release 1.5 beside release
1.4's. Release 1.5's figures come from the main build, on the layout of
commit 3b58723 (top DEF f264b59061f8 before the spares) with the
configurations of commit c4540c5: the whole runs, project checks and
breakdown of run vihuela_repair. Release 1.4's figures are those of run
vihuela_power_signoff and its trial V (run vihuela_power_trials). The
release run of commit c4540c5 (run vihuela_release_1_5) repeated the
whole runs, checks and hand-off with the same figures and DEFs.

| Target | Required | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|---|
| Ring read cut by a core reset | `DROPPED`, or `DONE` with the register's value | `DONE` with 0 for resets 27 to 46 ns after the node's take | run `read_reset` passes at every node and offset; fails on release 1.4's RTL | vihuela_repair |
| Tile `CLEAR` during a drain | the record in progress finishes, the rest are removed | two records leave after 2, 3 or 4 beats | run `clear_drain` passes for 0 to 6 beats; fails on release 1.4's RTL | vihuela_repair |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed) | **SIGNOFF PASS** (29 passed, release 1.4's tile) | vihuela_repair |
| Top sign-off | SIGNOFF PASS | no whole run passed in one piece | **SIGNOFF PASS** (30 passed) | vihuela_repair |
| Release run from a clean checkout | `make signoff` passes | not run | **passed** (commit c4540c5, 135 minutes) | vihuela_release_1_5 |
| Frozen against earlier releases | ports, pins, pin order, outline | tile: frozen table; top: DEF byte for byte | top: frozen table against release 1.1's top, 4 of 4 | vihuela_repair |
| Core clock, setup at SS | 1.0 GHz | tile +156.4 ps; top +12.3 ps; flat +29.3 ps | tile +156.4 ps; top +36.8 ps; flat +34.4 ps | vihuela_repair |
| Hold at SS and FF | not negative | tile +5.8 ps; top +3.6 ps; flat +1.3 ps (SS), +3.4 ps (FF) | tile +5.8 ps; top +5.3 ps; flat +7.5 ps (SS), +3.0 ps (FF) | vihuela_repair |
| Stimulus to frame write; compare rate; load | 5 cycles; 2,048 bits; 4,096 cycles | 5; 2,048; 4,096 | 5; 2,048; 4,096 | vihuela_repair |
| Line and branch coverage, top | at least 90% | -- | 100% and 99.7% | vihuela_repair |
| Mutants caught, top (all and control) | 26 of 30, 14 of 20 | -- | 30 of 30, 20 of 20 | vihuela_repair |
| Scan shift through every chain | every chain | 24 of 24; 210 of 210 | 24 of 24; 210 of 210 | vihuela_repair |
| No unknown control output after reset | none | none | none | vihuela_repair |
| Flops behind clock gates, SLVT share | at least 92%; at most 35% | 99.8% and 97.4%; 0% | 99.8% and 97.4%; 0% | vihuela_repair |
| March BIST on the final netlist | clean, stuck-bit and running cases | pass | pass | vihuela_repair |
| Spares: clusters, cells, reach | 25 um tile, 50 um top, top share at most 3% | tile 18, 270, 24.7 um; top 61, 915, 49.1 um | tile as release 1.4; top 62, 930 (2.56%), 47.6 um | vihuela_repair |
| Full-load standard-cell power at TT | at most 62.21 mW (release 1.4's target) | 66.11 mW (missed) | **66.57 mW (missed, pending)** | vihuela_repair |
| One-tile and idle standard-cell power | not above release 1.3's 17.72 mW | 17.95 mW; 1.62 mW | **18.50 mW (missed, pending)**; 1.71 mW | vihuela_repair |
| Idle and one-tile ratios | at most 15% and 25% | 2.5%; 22.7% | 2.6%; 23.0% | vihuela_repair |
| IR drop at full load, worst rail | tile 0.6%, top 1.8% | tile 0.362%; top 0.968% | tile 0.362%; top 0.968% | vihuela_repair |
| IR drop of the hierarchy at 1.25 times full load | at most 3% per rail | 1.37%; 1.66% | 1.37%; 1.66% | vihuela_repair |
| Hold cells at the top | fewer than 4,000 | 3,478 | 3,691 | vihuela_repair |
| Instances | about 200,000 | 8 x 26,461 + 53,707 = 265,395 | 8 x 26,461 + 53,940 = 265,628 | vihuela_repair |

The following table gives the targets for release 1.4 beside release 1.3's.
Release 1.4's figures come from the main build, on the layout of commit
a441efb with the configurations of commit f602c3c: the
whole runs and project checks of run vihuela_power_signoff, the power of
run vihuela_power_trials (trial V, by `make power-breakdown-1.4` and `make
power-project-checks`) and the breakdown of run vihuela_power_breakdown.
Release 1.4 has no release run yet.

| Target | Required | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|---|
| Full-load standard-cell power at TT | at most 62.21 mW (10% below release 1.3) | 69.12 mW | **66.11 mW (missed, pending)** | vihuela_power_trials |
| One-tile and idle standard-cell power | not above release 1.3's | 17.72 mW; 1.62 mW | **17.95 mW (missed, pending)**; 1.62 mW | vihuela_power_trials |
| Idle and one-tile ratios | at most 15% and 25% | 2.3%; 22.0% | 2.5%; 22.7% | vihuela_power_signoff |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | **SIGNOFF PASS** (28 passed) | vihuela_power_signoff |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 passed) | Whole run: SIGNOFF FAIL on the stale pending row of trial P's DRC markers alone (28 passed); with the row removed, `--only drc` PASS (3 of 3) | vihuela_power_signoff |
| Frozen against release 1.3 | ports, pins, pin order, outline | -- | tile: kept (frozen table); top: DEF byte for byte (make's checksum) | vihuela_power_signoff |
| Core clock, setup at SS | 1.0 GHz | tile +193.4 ps; top +13.3 ps; flat +29.8 ps | tile +156.4 ps; top +12.3 ps; flat +29.3 ps | vihuela_power_signoff |
| Hold at SS and FF | not negative | tile +3.7 ps; top +3.6 ps; flat +1.0 ps | tile +5.8 ps; top +3.6 ps; flat +1.3 ps | vihuela_power_signoff |
| Stimulus to frame write; compare rate; load | 5 cycles; 2,048 bits; 4,096 cycles | 5; 2,048; 4,096 | 5; 2,048; 4,096 | vihuela_power_signoff |
| Scan shift through every chain | every chain | 24 of 24; 210 of 210 | 24 of 24; 210 of 210 | vihuela_power_signoff |
| No unknown control output after reset | none | none | none | vihuela_power_signoff |
| Flops behind clock gates, SLVT share | at least 92%; at most 35% | 99.8% and 97.4%; 0% | 99.8% and 97.4%; 0% | vihuela_power_signoff |
| March BIST on the final netlist | clean, stuck-bit and running cases | pass | pass | vihuela_power_signoff |
| Spares: clusters, cells, reach | release 1.3's | tile 18, 270, 24.7 um; top 61, 915, 49.1 um | tile 18, 270, 24.7 um; top as release 1.3 | vihuela_power_signoff |
| IR drop at full load, worst rail | tile 0.6%, top 1.8% | tile 0.316%; top 0.971% | tile 0.362%; top 0.968% | vihuela_power_signoff |
| IR drop of the hierarchy at 1.25 times full load | at most 3% per rail | 1.29%; 1.61% | 1.37%; 1.66% | vihuela_power_signoff |
| Tile clock-pin slew at TT | at most 60 ps | 27.1 ps | 40.6 ps | vihuela_power_signoff |
| Tile instances | -- | 26,431 | 26,461 | vihuela_power_signoff |

The table after it gives the targets for release 1.3 beside release 1.1's.
Run vihuela_release_1_3 is the release run of commit 872528b: its whole runs,
project checks and hand-off give the sign-off, check and power figures.
Run vihuela_spares is the record of the spare base (plan, cost and reach,
from commit 226ea86 to 6550f54 in the main build), and run vihuela_eco2 that
of ECO 2's plan, edit and tests (to commit 7a7a049), as runs/runs.csv names
them. Every layout of the release run has the main build's checksum. The
hand-off views read +7.9 ps of setup at SS at the top in plain OpenSTA on
the router's extraction.

| Target | Required | Release 1.1 | Release 1.3 | Run |
|---|---|---|---|---|
| Tile sign-off (spare base) | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** (29 passed) | vihuela_release_1_3 |
| Top sign-off (spare base) | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** (31 passed) | vihuela_release_1_3 |
| Top sign-off (ECO 2) | SIGNOFF PASS | -- | **SIGNOFF PASS** (31 passed) | vihuela_release_1_3 |
| Frozen against the start | spare base against release 1.1, ECO 2 against the spare base | -- | placement, pins, pin order, outline and clock tree kept (both spare levels); base layers, ports, pins, outline and V4 to Pad kept (ECO 2, 16 of 16) | vihuela_release_1_3 |
| Cells added, removed, moved; nets rerouted | spares only; then none | -- | tile 252, 0, 0, 18; top 854, 0, 0, 61 (the TIEHI cells drive no net and are not counted); ECO 2 0, 0, 0, 22 | vihuela_release_1_3 |
| Spares, share of logic cells | about 1 to 2% (top bounded at 3%) | -- | tile 270 (1.08%); top 915 (2.54%) | vihuela_release_1_3 |
| Reach from every logic cell | 25 um tile, 50 um top | -- | 24.7 um; 49.1 um | vihuela_release_1_3 |
| Masks changed by ECO 2 | only those of the layers it needs | -- | M1 to M4 and V1 to V3 (seven); V4 to Pad held | vihuela_eco2 |
| Core clock, setup at SS | 1.0 GHz | tile +193.4 ps; top +49.3 ps; flat +61.9 ps | tile +193.4 ps; top +13.3 ps (ECO 2); flat +29.8 ps | vihuela_release_1_3 |
| Hold at SS and FF | not negative | tile +4.8 ps; top +3.6 ps; flat +0.9 ps | tile +3.7 ps; top +3.6 ps (ECO 2); flat +1.0 ps | vihuela_release_1_3 |
| BIST failure reported while running | within two cycles of the checker's mismatch | at the end only | RTL bench run `bist_running` passes, fails on release 1.1's RTL; netlist check's running case passes (vihuela_release_1_3), fails on release 1.1's netlists | vihuela_eco2, vihuela_release_1_3 |
| Scan shift through every chain | every chain | 24 of 24; 210 of 210 | 24 of 24; 210 of 210 | vihuela_release_1_3 |
| No unknown control output after reset | none | none | none | vihuela_release_1_3 |
| Flops behind clock gates, SLVT share | at least 92%; at most 35% | 100.0% and 98.6%; 0% | 99.8% and 97.4% (spare flops count as ungated); 0% | vihuela_release_1_3 |
| March BIST on the final netlist | passes, fails in the right group | passes | clean, two stuck-bit cases and the running report pass | vihuela_release_1_3 |
| Idle and one-tile power | at most 15% and 25% | 2.3%; 22.0% | 2.3%; 22.0% | vihuela_release_1_3 |
| Full-load power at TT (SRAM model) | -- | top 134.2 mW, tile 7.13 mW | top 134.2 mW, tile 7.13 mW | vihuela_release_1_3 |
| Static IR drop at full load | tile 0.6%, top 1.8% | tile 0.298/0.316%; top 0.734/0.971% | tile 0.298/0.316%; top 0.734/0.971% | vihuela_release_1_3 |
| IR drop of the hierarchy at 1.25 times full load | at most 3% per rail | 1.29%; 1.61% | 1.29%; 1.61% | vihuela_release_1_3 |
| Instances | about 200,000 | 8 x 26,161 + 52,792 = 262,080 | 8 x 26,431 + 53,707 = 265,155 | vihuela_release_1_3 |

The following table compares the targets with what has been measured on
release 1.1. Every figure names the run that gave it, and runs/runs.csv lists
the runs with their commits. Run vihuela_release_1_1 is the release run
described above, and run vihuela_eco1 the record of the ECO.

| Target | Required | Measured | Run |
|---|---|---|---|
| Tile sign-off (ECO 1) | SIGNOFF PASS | **SIGNOFF PASS**, both modes, all corners, frozen items and ECO goals | vihuela_release_1_1 |
| Top sign-off (ECO 1) | SIGNOFF PASS | **SIGNOFF PASS**, both modes, all corners (30 passed) | vihuela_release_1_1 |
| ECO cells added, removed, moved; nets rerouted | planned 8 to 16 cells, none moved | tile 8, 0, 0 and 26 nets (its frozen check); top DEF equal to release 1.0's (make's start check) | vihuela_release_1_1, vihuela_eco1 |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | tile +193.4 ps; top +49.3 ps; flat func +61.9 ps | vihuela_release_1_1 |
| Hold at SS and FF | not negative | tile +4.8 ps; top +3.6 ps; flat +0.9 ps | vihuela_release_1_1 |
| Compare rate | 2,048 bits per cycle | 2,048 | vihuela_release_1_1 (top bench, run workload) |
| Load of a session | 4,096 cycles | 4,096 | vihuela_release_1_1 (top bench, run workload) |
| Stimulus to frame write | at most 5 cycles | 5 | vihuela_release_1_1 (tile bench, every run) |
| Every word compared once with `READ_LATENCY` written at any time | every compare, record, count and signature as the model | tile run `lower` and top run `resets` pass on the ECO netlists, and fail on the release RTL | vihuela_release_1_1, vihuela_eco1 |
| Tile outline | 2:1 at 52%, at most 8,896 um2 | 133.38 x 66.69 um (8,895.1 um2), 52.1% of the scan-inserted cells, 60.2% with tree and repair | vihuela_release_1_1, vihuela_tile_routed |
| Top outline | at most 191,040 um2 | 1,133.892 x 168.480 um (191,038.1 um2) | vihuela_release_1_1 |
| Channels between tiles | at most 10 um | 8.316 um | vihuela_release |
| Clock-pin slew at TT | at most 60 ps | tile 27.1 ps; top 27.6 ps | vihuela_release_1_1 |
| Scan chains | at most 400 flops | tile 373 to 386; top 253 to 284 | vihuela_release_1_1 |
| Scan shift through every chain | every chain | 24 of 24 (tile); 210 of 210 (top with its tiles) | vihuela_release_1_1 |
| No unknown control output after reset | none | none at either level | vihuela_release_1_1 |
| Flops behind clock gates | at least 92% | tile 100.0%; top 98.6% | vihuela_release_1_1 |
| SLVT share | at most 35% | 0% at both levels | vihuela_release_1_1 |
| Static IR drop at full load | tile 0.6%, top 1.8% | tile 0.298% (VDD) and 0.316% (VSS); top 0.734% and 0.971% | vihuela_release_1_1 |
| IR drop of the hierarchy at 1.25 times full load | at most 3% per rail | 1.29% (VDD) and 1.61% (VSS) | vihuela_release_1_1 |
| Idle and one-tile power | at most 15% and 25% of full load | idle 2.3% of full-load cell power; one tile 22.0% of full load with SRAMs (SRAM figures are estimates) | vihuela_release_1_1 |
| SRAM clock lead on the read bus | at most 150 ps at SS, 101 ps at FF | lags of 2 to 23 ps at SS, leads of at most 17.8 ps at FF | vihuela_release_1_1 |
| March BIST on the final netlist | passes, and fails in the right group | clean pass of all eight SRAMs; a stuck bit fails its own group alone | vihuela_release_1_1 |
| Line and branch coverage | at least 90% | tile 100% and 100%; top 100% and 99.7% | vihuela_release_1_1 |
| Mutants caught (all and control) | 26 of 30, 14 of 20 | 100% and 100% at both levels | vihuela_release_1_1 |
| Hand-off constraints read by plain OpenSTA | no unknown command, no constraint matching nothing | both levels and modes read without a message; setup and hold within 2 ps of sign-off on its own wires | vihuela_release_1_1 |
| Instances | about 200,000 | 8 x 26,161 (routed tiles) + 52,792 (routed top) = 262,080, fillers aside | vihuela_release_1_1, vihuela_top_hold_closure |
| Hold cells at the top | fewer than 4,000 | 3,478 (19,740 before) | vihuela_top_hold_closure |

The following table gives the same targets for the 1,100 MHz grade, beside
release 1.1's. Run vihuela_release_1_2 is the release run of the grade, and
run grade_1100mhz_signoff holds the first whole runs of both grade levels
in the main build, with the same figures.

| Target | Required | Release 1.1 at 1.0 GHz | Grade at 1,100 MHz | Run (grade) |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** (28 passed) | vihuela_release_1_2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** (30 passed) | vihuela_release_1_2 |
| Release run from a clean checkout | `make signoff` passes | passed (run vihuela_release_1_1) | **passed**, release 1.1 and the grade in one invocation | vihuela_release_1_2 |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz; 1,100 MHz | tile +193.4 ps; top +49.3 ps; flat +61.9 ps | tile +102.4 ps; top +13.0 ps; flat +2.1 ps | vihuela_release_1_2 |
| Hold at SS and FF | not negative | tile +4.8 ps; top +3.6 ps; flat +0.9 ps | tile +4.8 ps; top +9.9 ps; flat +5.6 ps | vihuela_release_1_2 |
| Stimulus to frame write | at most 5 cycles | 5 | 5 | vihuela_release_1_2 (tile bench at 0.909 ns) |
| Compare rate, load of a session | 2,048 bits per cycle; 4,096 cycles | 2,048; 4,096 | 2,048; 4,096 | vihuela_release_1_2 (top bench at 0.909 ns) |
| Tile and top outlines, channels | as release 1.1 | 8,895.1 um2; 191,038.1 um2; 8.316 um | the same | vihuela_release_1_2 |
| Clock insertion and skew at SS, top's registers | -- | 659 to 703 ps, 44.6 ps | 618 to 676 ps, 58.1 ps | grade_1100mhz_top |
| Scan shift through every chain | every chain | 24 of 24; 210 of 210 | 24 of 24; 210 of 210 | vihuela_release_1_2 |
| No unknown control output after reset | none | none | none | vihuela_release_1_2 |
| Flops behind clock gates, SLVT share | at least 92%; at most 35% | 100.0% and 98.6%; 0% | 100.0% and 98.6%; 0% | vihuela_release_1_2 |
| March BIST on the final netlist | passes, fails in the right group | passes | passes | vihuela_release_1_2 |
| Full-load power at TT (SRAM model) | -- | top 134.2 mW, tile 7.13 mW | top 148.1 mW, tile 7.83 mW | vihuela_release_1_2 |
| Idle and one-tile power | at most 15% and 25% | 2.3%; 22.0% | 2.5%; 21.9% | vihuela_release_1_2 |
| Static IR drop at full load | tile 0.6%, top 1.8% | tile 0.298/0.316%; top 0.734/0.971% | tile 0.327/0.347%; top 0.804/1.065% | vihuela_release_1_2 |
| IR drop of the hierarchy at 1.25 times full load | at most 3% per rail | 1.29%; 1.61% | 1.41%; 1.77% | vihuela_release_1_2 |
| SRAM clock lead on the read bus | at most 150 ps at SS, 101 ps at FF | lags of 2 to 23 ps at SS, leads of at most 17.8 ps at FF | leads of at most 50.5 ps at SS and 32.3 ps at FF | vihuela_release_1_2 |
| Hold cells and instances of the top | -- | 3,478; 52,792 | 5,416; 54,722 | grade_1100mhz_top |

## Status

Closed:

- Release 1.5's repairs of the top's RTL (eco/repair_rtl.patch): a ring
  read cut by a core reset ends `DROPPED` or `DONE` with the register's
  value, and the collector holds beats of at most one record of each group.
  The top testbench's runs `read_reset` and `clear_drain`
  (eco/repair_top_bench.patch) fail on the RTL before the repair and pass
  after it. The crossing waiver of the read data gives, in each top
  configuration, a reason true of its own RTL (run vihuela_repair).
- Release 1.5's top implemented again (`make repair`), with its ECO stage
  and 62 spare clusters, both levels **SIGNOFF PASS** in whole runs, the
  project's checks on the new netlists, the power breakdown and the
  hand-off views, whose constraints read without a message in plain
  OpenSTA (run vihuela_repair). `make signoff`
  signs off release 1.5, and `make signoff-1.4` release 1.4. The release
  run of commit c4540c5 repeated it all from a fresh clone (run
  vihuela_release_1_5).
- The landing checks run the bench check and coverage on the delivered
  release's sources: release 1.5's top with lock, design, bench and
  coverage, and release 1.4's tile with bench, coverage, mutants and the
  directed runs (Use section). A trial of commit e4a31ba in a clean clone
  with an empty HOME passed 29 of 29 steps in 16.3 minutes with CHECK_JOBS
  at 6, beside the end of a whole sign-off run. The top's function run
  took 869 s of it and the release branch 355 s. Its lock check has nothing
  to compare against in a clone. A copy of the power sources with one term
  dropped from the fail log's control gate failed all three new steps, the
  top's then on release 1.4's configuration.
- The interface description states the outcomes and figures that a reader
  had to guess (sections 2.3, 2.4, 3, 4.3, 6, 7.1, 8, 9, 10 and 14).
- Release 1.4's measurement: the power breakdown by level, unit, class and
  register group on the power ratios' dumps, with its tests
  (tests/test_power_breakdown.py, three of them on bad inputs), and release
  1.3's figures (run vihuela_power_breakdown).
- Release 1.4's plan (Vihuela-DFT release 1.4: power recovery), read by an
  engineer with no part in it (design review, cases Q1 to Q8), and changed
  as the cases and the trials found (sections 6 and 7 of the plan).
- The power patch with the locked tile and top testbenches passing on it,
  and `make power` (the tile inside release 1.3's outline with its pins,
  its spare clusters, the ECO 2 top with the new tile), whose tile DEF make
  checks by its checksum; fifteen trials of the fixes, each judged on the
  routed tile with the breakdown (run vihuela_power_trials).
- Release 1.4's tile **SIGNOFF PASS** (28 passed) in a whole run of
  signoff/vihuela_tile_power.toml with its frozen table against release
  1.3's tile DEF, and the project's checks on release 1.4's netlists (run
  vihuela_power_signoff). `make signoff` now signs off release 1.4, `make
  signoff-1.3` release 1.3, and `make handoff-1.4` collects release 1.4's
  views with both levels' spare-cell lists. In the main build the
  hand-off's constraints read without a message in plain OpenSTA, which
  gives the top +7.9 ps of setup at SS on the router's extraction and
  +13.3 ps on sign-off's, and the tile +146.1 and +156.4 ps.
- The landing checks start the top's function run, whose mutant check
  took 780 of the 1,367 s of a serial trial, in the background and run
  every other step beside it with half the jobs, with no step dropped
  (commit 0db7037). Two trials of the change on commit a3ad95e in a clean
  clone with an empty HOME passed 23 of 23 steps in 12.0 and 12.7 minutes,
  with other jobs using up to 9 cores, against 22.8 minutes for the serial
  steps in the same conditions. A trial of commit c1a4a90, with the lock
  and design checks of release 1.4's configurations, passed 26 of 26 steps
  in 15.3 minutes beside a sign-off DRC run and the hand-off. They now also run the lock and design
  checks of release 1.4's two configurations.
- ECO 2's description says why the model carries no ECO 2 patch, and the
  8 ps by which the ECO 2 top's flat extraction read its clock tree slower
  than the spare base's is traced to the ECO 2 database, which has no
  layer resistances (run vihuela_eco2_clock_delay).

- Release 1.3's plan (Vihuela-DFT ECO 2, and the specification, sections
  5.4 and 7), read by an engineer with no part in it (design review, cases
  P1 to P8), and the plan fixed before any layout: ECO 2 replanned so that
  every net it touches lies on M1 to M4.
- The spare base (`make spares`, run vihuela_spares): 18 clusters in the
  tile and 61 at the top, every released cell and every released net's
  wiring kept, only the tie nets routed, with no DRC, wiring or antenna
  fault, and both levels **SIGNOFF PASS** in whole runs of
  signoff/vihuela_tile_spares.toml (29 passed) and signoff/vihuela_spares.toml
  (31 passed) in the release run (run vihuela_release_1_3), with their frozen
  tables against release 1.1's DEFs. The
  spare report passes at both levels and is seen failing on bad cases in its
  tests.
- ECO 2's RTL and top testbench patches: the testbench's `bist_running`
  passes on the ECO 2 RTL and fails on release 1.1's, and two copies of the
  RTL with a term of the collection left out fail it too (run vihuela_eco2).
- ECO 2 on the spare base (`make eco2`, run vihuela_eco2): 8 spares
  reconnected, 41 pins and 22 nets changed, no cell added, moved or
  removed, V4 to Pad held, and the ECO 2 top **SIGNOFF PASS** in a whole run
  of signoff/vihuela_eco2.toml (31 passed), its frozen table keeping base_layers,
  ports, pins, outline and V4 to Pad against the spare base (run
  vihuela_release_1_3). The project's checks
  pass on the ECO 2 netlists: scan shift through all 210 chains, no unknown
  control output after reset, gated and SLVT shares, the BIST's clean,
  stuck-bit and running cases, flat timing in both modes at SS and FF, the
  power ratios and the power and IR reports of the three workloads.
- The release run of 1.3: `make signoff` from a fresh clone of commit
  872528b, in one invocation (run vihuela_release_1_3). Two earlier release
  runs stopped: one at a start LEF that a fresh checkout had not yet made,
  and one at the ECO 2 top's `record` item, for which runs/signoff.csv held
  no row; the ECO 2 top passed its 30 other checks in that run. The
  hand-off now reads the spare tile's constraints on sign-off's own wires,
  which it had skipped as another layout, since the tile's run also lists
  release 1.1's DEF as its frozen start (fixed in commit aa8ffec, with two
  tests).
- `make signoff` for release 1.3, `make signoff-1.1` and `make signoff-1.2`
  for the earlier releases, release 1.3's hand-off with the spare-cell
  lists, and chain definitions that list the spare flops apart and fail on
  one taken into use. The landing checks run the lock and design checks of
  the new configurations and the ECO 2 testbench's BIST run.
- Specification, interface description, constraints derivation, design
  review table (findings R1 to R8 of the first review, S1 to S6 of the
  second, C1 to C3 of the review of the changed clock plan and E1 to E9 of
  the review of ECO 1), the ECO 1 description and integration notes for the
  chip integrator, in doc/.
- Reference model, the RTL of both levels at full size (fail-log depth 22),
  and the self-checking testbenches of both levels. The RTL is frozen at
  commit 88e32e1 and locked (`signoff lock`), and every later change is an
  ECO patch in eco/.
- ECO 1 on the routed release databases (`make eco`, run vihuela_eco1): the
  changed next-state cones found by simulating the released and patched
  netlists on random vectors, 8 cells copied with their leaves joined by
  function to nets of the routed tile, placed with every released cell
  locked, the 19 touched nets routed incrementally and every other net kept
  with its released wiring. The tile testbench's run `lower` and the top
  testbench's `resets` run fail on the release RTL and pass on the patched
  RTL and on the ECO netlists.
- Both levels from RTL to GDS with scan, clock trees and routing, and their
  hand-off views (`make handoff`, now of release 1.1: GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF, SDC of each mode that plain OpenSTA reads,
  with reference clock pins in place of the sign-off command's procedure and
  a reason beside every exception, OpenSTA's slacks beside sign-off's, and
  the scan chain definitions traced from the routed netlists, with a
  checksum manifest).
- The top's hold cells, fixed in its clock plan: the tiles have a tree of
  their own, the top's registers are delayed to meet the tiles' registers,
  the SRAM clocks are balanced with the registers that launch into them, and
  hold repair pads only the ends that miss (run vihuela_top_hold_closure).
- Power and IR over each level's full-load compare window, with each SRAM at
  the specification's model (8 mW reading, 0.5 mW disabled), and the power
  and IR reports of the idle, one-tile and full-load workloads at both levels
  (`make power-reports`).
- The March BIST over the register ring on the final netlist, clean and with
  a stuck bit (`make bist-netlist`, run vihuela_bist_netlist).
- The 1,100 MHz grade (`make grade`): constraints written from the 1.0 GHz
  files, release 1.1 measured at the grade and its failing endpoints sorted
  by class, the plan reviewed (cases G1 to G6), the top implemented again at
  909 ps with a scripted hold ECO, and both grade levels SIGNOFF PASS with
  the project's checks passing on their netlists (runs
  grade_1100mhz_measure, grade_1100mhz_top, grade_1100mhz_signoff), and the
  grade's hand-off views beside release 1.1's. The release run of 1.2
  repeated all of it from a clean checkout, after release 1.1's sign-off, in
  one `make signoff` (run vihuela_release_1_2).
- Whole sign-off of both release 1.0 levels with SIGNOFF PASS (run
  vihuela_release), and of both ECO levels with SIGNOFF PASS in the release
  run of 1.1 (run vihuela_release_1_1), and the project's checks on the ECO
  netlists: scan
  shift through all 210 chains, no unknown control output after reset,
  gated-flop and SLVT shares, the BIST, flat timing in both modes at SS and
  FF, the power ratios, and the power and IR reports of the three workloads.
- Line and branch coverage and the mutant check of both levels run in the
  landing checks, as do the lock, design and bench checks of both ECO
  configurations, the directed tile testbench on the ECO sources, the lock
  and design checks of both grade configurations, a check that the grade's
  constraints are what their generator writes, and a check that every
  document renders cleanly. A trial of the landing checks on commit aa8ffec
  in a clean clone with an empty HOME passed all 23 steps in 28.8 minutes,
  with 6 jobs beside a release run and a partial sign-off run on the same
  machine, and that of d1293f2 in 29.6 minutes beside a whole sign-off run.
  Release 1.3's five steps took 100 s of the latter, 66 s of them the ECO 2
  testbench's run; the rest of the rise from about 22 minutes came with the
  load beside them. The trial of commit c2181d9 passed 18 steps in
  22.3 minutes beside a release run, that of bf3a2a5 17 steps in
  22.7 minutes and that of 5b3bd65 14 steps in 21.6 minutes. The grade
  has no tile placement of its own, so it adds no early check.

Open and weaknesses (figures of release 1.1 from commit 6fffa05, of the
grade from commit 2495c4f in run vihuela_release_1_2, of release 1.3 from
commit 872528b in run vihuela_release_1_3, of release 1.4 from commit
e8208aa in runs vihuela_power_breakdown and vihuela_power_trials, of
release 1.5 from commits 3b58723 and c4540c5 in run vihuela_repair):

- Release 1.5's top, built again with ECO 2 in its RTL, takes 11.58 mW at
  full load against the ECO 2 top's 11.14 mW, so the power target stays
  missed (66.57 mW of cells, 18.50 mW for one tile). The breakdown gives
  the new top's classes, but the ECO 2 top's classes were not broken down
  on this build, so the cause of the rise is not known.
- The new top needs its fabric inputs' hold timed 10 ps harder in its ECO
  stage, since flat timing reads those paths 6.6 ps worse at FF than the
  router does on the tile's views. Flat hold at FF is +3.0 ps.
- `read_reset` takes every core reset at one phase against the core clock,
  and every read returns 0xA5A5, so a fault that returned a stale earlier
  read would pass it. `clear_drain` runs group 2 alone, and decides the
  record under way after 0 or 5 beats by `m_axis_tvalid`, since the ports
  do not show the collector's take. Some of its checks were never seen to
  fail (run vihuela_repair).
- The landing checks run no mutant check on the delivered top's sources,
  which signoff/pending lists. Its whole sign-off run caught 30 of 30 and
  20 of 20.
- Release 1.4's power target is missed: 66.11 mW at full load against at
  most 62.21 mW, and 65.37 mW in the best trial, whose tile misses the
  frozen top's setup at SS by 46.1 ps and its hold at FF by 8.7 ps. Clock
  gating of the still registers, the tile's clock tree and power sizing
  were tried (run vihuela_power_trials). 93% of the tiles' power is in
  registers whose data change in every cycle at full load, with their
  logic, tree and port buffers. The one-tile power, 17.95 mW, is above
  release 1.3's 17.72 mW, since the readback's hold delay toggles in all
  eight tiles. Both stand in signoff/pending.
- Release 1.4 keeps the ECO 2 top's routed database, so the new tile is
  built to the timing that the frozen top was closed on (tighter budgets on
  the drain outputs and the readback and scan inputs). Release 1.5 keeps
  that tile under its new top.
- Release 1.4 gives up 37.0 ps of setup at SS in the tile's sign-off
  (+156.4 ps against +193.4 ps) and 1.0 ps at the top (+12.3 ps against
  +13.3 ps) for the power recovered.
- Release 1.4 is not signed off. The previous layout (trial P) left four
  DRC markers of the kit's rule V0.M1.AUX.3 inside the tile, where the
  router crossed a pin's M1 bar with a short M1 wire between two VIA12
  over the cell's V0. The tile's own run passed because its DRC drew 36 of
  its 98 windows and not that one, and a first ECO that moved the cell or
  routed its nets again left two opens. The router now puts its vias inside
  the M1 pins, and the new tile's top run found no marker, failing only on
  the pending row of the old ones, which is removed. A run of the DRC
  check alone then passed, but no whole run of the top has passed in one
  piece, and release 1.4 has no release run yet (run
  vihuela_power_signoff).
- Release 1.3's flat timing and power on the ECO 2 top rest on layer
  resistances that the router's extraction guessed, since the ECO 2
  database was read from DEF without them. With the spare base's values
  flat hold at SS reads +2.7 ps, against the recorded +1.0 ps (run
  vihuela_eco2_clock_delay). Release 1.4 keeps that database, so its
  measurements are made the same way.
- The trials ran with their settings on the make command line, from the
  scripts of commits e8208aa to a441efb and of the vias in the pins, and
  only trial V is what `make
  power` builds.

- The ECO 2 top's row in runs/signoff.csv, which its `record` item compares
  with, was written by a partial run of the checks that give the recorded
  figures (bench, size, placement, routing, power, slack, constrained,
  exceptions) in the main build, on the layout that the release run made
  again byte for byte, and not by a whole run.
- The top's spares are 2.54% of its logic cells, above the 1 to 2% first
  planned, since the 50 um reach took 61 clusters (design review, case P2).
- Sign-off's `cells_added` counts 252 and 854 cells, the spare counts of 270
  and 915 less the TIEHI cells, whose outputs drive no net since every spare
  input is tied low.
- The ECO 2 top's setup at SS is +13.3 ps, on the new `BIST_FAIL` path
  through two spare AOI21 gates 40 um apart, and flat hold at SS is +1.0 ps
  into `u_stream.beat_count[9]`. The edited top's extraction reads its clock
  tree 8 ps slower at those registers than the spare base's, from the same
  wires, for a reason not found, and `beat_count[7]` took a spare buffer as
  a hold pad for it.
- The spare tile's hold at SS fell from +6.0 to +3.7 ps on one scan input
  path, from the spares' coupling.
- The spare flops count as flops without a clock gate in the gated share
  (99.8% in the tile and 97.4% at the top, against 100.0% and 98.6%).
- The spare base's frozen tables hold no layer against release 1.1. The
  stage's own comparison of every released net's DEF text stands for the
  released wires.
- The grade's margins are thin on the stream inputs: flat setup at SS is
  +2.1 ps, and the grade's top needs 5,416 hold cells against release 1.1's
  3,478 (run grade_1100mhz_top).
- The top testbench's runs take 57 s together at the grade (46 s at
  1.0 GHz), over the 40 s that the sign-off command advises for its
  gate-level and mutant checks. The testbench is locked (run
  vihuela_release_1_2).
- The SRAM model is typical only and the kit ships no layout of it (see the
  release section).
- The tile's port budgets assume the top's registers at the tile's mean.
  In release 1.1 the top's registers came 23.8 ps after the tiles' at SS and
  1.4 ps before them at FF, and the top's drive into `drain_ready` and the
  scan inputs overran the tiles' budgets, which the tiles' slack absorbed
  (design review, cases C2 and G2).
- Hold margins are thin in release 1.1: +3.6 ps at the top, +4.8 ps in the
  tile and +0.9 ps in flat timing.
- Sign-off's DRC samples 388 of the top's 1,938 windows on each run.
- The block holds 262,080 placed instances against the plan's 210,000
  (264,010 at the grade). The routed tile holds 26,161 against 23,000, and
  the routed top 52,792 against 25,000, with 16,727 taps and 3,478 hold
  cells.
- In release 1.0's draw one top control mutant (the BIST checker's
  `started` flag left out of reset) survived. Its register reloads a signal
  that the sequencer clears in the first cycle of reset, so no test at the
  ports can see it. The draw of release 1.1 caught 20 of 20.
- Further mutant draws of the tile (seeds 2 to 4) left three survivors in
  release 1.0 logic. The directed tile testbench, an extra bench that the
  sign-off command runs in its coverage and mutant checks but not at a
  release, catches two of them (`busy` inverted in the root gate's enable,
  and the fail log's oldest-slot wrap) and runs the tile reset, raise and
  lower sequence of design review case E4 (run vihuela_tile_directed). The
  third, `busy` stuck at 1 in the root gate's enable, shows only for a word
  presented while `select` is 0, which the interface does not allow, so it
  stays a survivor. The check's own draw catches 30 of 30 and 20 of 20. One
  run of seed 3 left a mutant undecided by the command's proof, which a
  second run of the same draw set aside.
- The hand-off SPEF is the router's extraction. Timed on it in OpenSTA, the
  tile has up to 18.3 ps less setup at SS than on sign-off's own extraction,
  and the top up to 2.5 ps more hold (integration notes).
- The BIST sets BIST_DONE until CLEAR, and ends only when the eight
  sequencers finish in one cycle, with no timeout (run vihuela_bist_netlist).
  Releases 1.0 to 1.2 report its failures only at its end, which release 1.3
  changes (run vihuela_eco2).
- The top's RECORD_COUNT saturation runs inside the backpressure run, since
  the sign-off command accepts at most 12 bench runs.
- The one-tile power and IR report counts every SRAM at the reading figure,
  since one figure serves all eight, which overstates it.

## Use

The landing checks are run by

    tests/run_checks.sh

which `.ci/run` calls after installing what they need. They run the model,
check and flow tests, the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, its lock, design and bench checks of both
ECO levels on the patched sources, the directed tile testbench on the
patched sources (through the coverage check, which runs an extra bench),
the grade's constraints against their
generator and the lock and design checks of both grade levels, the lock and
design checks of both spare-base levels and of the ECO 2 top with the ECO 2
testbench's BIST run on the patched sources, the lock and design checks of
release 1.4's top on the power patch's sources, the tile's flow
through placement with its equivalence check and its gates, the tile's
routing and views, the top's placement on them, the floorplan rules of
both levels, and the early sign-off of both levels. The top's function
checks on release 1.0's sources run in the background beside all the other
steps. The release that `make signoff` delivers is checked in a second
background branch, which starts once the power patch's sources exist. The
following table gives its steps.

| Step | Configuration | Sources | Checks |
|---|---|---|---|
| top_release_function | signoff/vihuela_repair.toml | release 1.5's repair sources | lock, design, bench, coverage |
| tile_power_function | signoff/vihuela_tile_power.toml | release 1.4's power sources | lock, design, bench, coverage, mutants |
| tile_power_directed | signoff/vihuela_tile_eco1_directed.toml with designs/vihuela_tile_power.json | release 1.4's power sources | lock, design, bench, coverage with the directed testbench |

The mutant check of the delivered top is not run at landing, and
signoff/pending lists it. Alone at 4 jobs it took 1,076 s on release 1.4's
top sources, and beside release 1.0's top mutant check it would take the
landing well past 20 minutes. The top's whole sign-off run judges it. Each
step prints its time, and the last line gives the count of passed and
failed steps.

The main make targets are listed in the following table.

| Target | Result |
|---|---|
| `make place-tile`, `make ci-tile` | Tile synthesized, floorplanned, scan-stitched and placed, with timing, floorplan check and equivalence |
| `make route-tile`, `make views-tile` | Tile clock tree, routing, GDS and its views for the top |
| `make place-top` | Top synthesized, floorplanned, scan-stitched and placed on the tile's views |
| `make route-top`, `make views-top` | Top clock tree, routing, GDS with the tiles merged, and its views |
| `make eco` | ECO 1 on the routed release databases: the tile's patched cones, routes, fill, GDS and views, and the top's GDS and views with the new tile, in build/eco1 |
| `make eco-signoff` | `make eco`, the whole sign-off of both ECO levels, and the project's checks on the ECO netlists (`make eco-checks`) |
| `make grade` | The 1,100 MHz grade: release 1.1's tile with views from the grade's constraints, and the top implemented at 909 ps with its ECO stage, in build/grade_1100mhz |
| `make grade-signoff` | `make grade`, the whole sign-off of both grade levels, and the project's checks on the grade's netlists (`make grade-checks`) |
| `make grade-sdc`, `make grade-sdc-check` | The grade's constraints written from the 1.0 GHz files, or compared with them |
| `make spares` | Release 1.3's spare base: spare clusters on release 1.1's routed tile and top, with the tile's GDS and views and the top's GDS and views on them, in build/spares, and the spare report (`make spares-report`) |
| `make eco2` | ECO 2 on the spare base's routed top: the patched top's synthesis, the pin plan on the spares, the routes with every other wire held, GDS and views, in build/eco2 |
| `make spares-signoff`, `make eco2-signoff` | The whole sign-off of both spare-base levels, and of the ECO 2 top with the project's checks on its netlists (`make eco2-checks`) |
| `make handoff` | The hand-off views of release 1.1 in build/handoff, of the grade in build/handoff/grade_1100mhz (`make grade-handoff`), of release 1.5 with each level's spare-cell list in build/handoff/release_1_5 (`make handoff-1.5`), with their checks and a checksum manifest; `make handoff-1.3` and `make handoff-1.4` collect releases 1.3 and 1.4 in build/handoff/release_1_3 and release_1_4 |
| `make eco2-breakdown`, `make power-breakdown-1.4` | Power by level, unit, class and register group on the power ratios' dumps, of release 1.3 and of release 1.4's layout |
| `make power` | Release 1.4's layout: the power patch's sources, the tile built again inside release 1.3's outline, its spare clusters, and the ECO 2 top with the new tile's GDS and views, in build/power |
| `make power-signoff`, `make power-checks` | The whole sign-off of both release 1.4 levels, and the project's checks on their netlists |
| `make repair` | Release 1.5's layout: the repair's sources, release 1.4's tile, and the top implemented again on them with its ECO stage and spare clusters, in build/repair |
| `make repair-signoff`, `make repair-checks` | The whole sign-off of both release 1.5 levels, and the project's checks on their netlists; `make repair-breakdown` gives its power breakdown and `make repair-picture` its routed picture |
| `make signoff` | Release 1.5: release 1.0 built, ECO 1, the spare tile and release 1.4's tile built, then `make repair-signoff` and `make handoff-1.5` |
| `make signoff-1.4` | Release 1.4: `make power-signoff`, then `make handoff-1.4` |
| `make signoff-1.3` | Release 1.3: `make spares-signoff`, `make eco2-signoff`, then `make handoff-1.3` |
| `make signoff-1.1`, `make signoff-1.2` | Release 1.1 (`make eco-signoff` and its views), and release 1.2 (release 1.1, `make grade-signoff` and the views of both), as they were signed off |
| `make signoff-1.0` | The whole sign-off of the release 1.0 levels with their checks |
| `make netlist-checks`, `make flat-timing`, `make power-ratios` | The project's own checks on the newest netlists of both levels (the netlist checks include `make bist-netlist`) |
| `make power-reports` | Sign-off's power and IR over the idle, one-tile and full-load windows of both levels, with one table per level and a picture of the top's drop |
| `make ci-gates-tile`, `make ci-gates-top` | The flow's own gates on constraints, endpoints, macros and supplies |
| `make` | Every result: both levels, the grade and release 1.5 to their hand-off views, and the routed pictures |

Sign-off is the installed command `signoff`, configured in signoff/ for each
level (`signoff run signoff/vihuela_tile_eco1.toml`, then `signoff run
signoff/vihuela_eco1.toml`, which reads the tile's report, the same for
release 1.0 without `_eco1`, for the grade with `_1100mhz` and for release
1.3's spare base with `_spares`, signoff/vihuela_eco2.toml for the ECO 2
top, which reads the spare tile's report, release 1.4's with `_power`, and
signoff/vihuela_repair.toml for release 1.5's top, which reads release 1.4's
tile report).
The configurations ending in `_directed` add the directed tile testbench for
`--only` runs of the function checks. The locked limits are in
signoff/*.limits.toml, and open items in signoff/pending under keys of the
project's own: the two power targets and the delivered top's mutant check
at landing. A top built before the tile is routed can take a stand-in of the tile
with `make place-top TOP_TILE_SOURCE=standin`.

## Tools

The project needs the `signoff` command, the team's synthesis, place-and-route,
simulation and equivalence tools, Verilator, OpenROAD (for pictures), the
KLayout Python module, the ASAP7 platform of OpenROAD-flow-scripts and Python
3.11 with pytest. tools/README.rst names the tools, their versions and the
step each one runs.

## Contents

| Folder | Contents |
|---|---|
| doc/ | Specification, interface description, constraints, design review, ECO 1 and ECO 2 descriptions and integration notes |
| rtl/ | SystemVerilog of the tile (rtl/tile), the top (rtl/top) and the cell wrappers (rtl/common) |
| model/ | Python reference model and the generators of the testbench vectors |
| tb/ | Testbenches of both levels and the SRAM's behavioural model |
| eco/ | ECO 1 patches of the RTL, the model and the testbenches, ECO 2's patches of the RTL and the top testbench, the power patch, and release 1.5's repair patches of the top's RTL and testbench |
| tests/ | Project tests, with their inputs in tests/cases, and the directed tile testbench in tests/benches |
| constraints/ | SDC of each level and mode |
| flow/ | Floorplan, scan, power grid, placement, clock tree, routing, spare, ECO and hand-off scripts |
| tools/ | Tool commands and their notes |
| signoff/ | Sign-off configurations, locked limits and pending items |
| runs/ | Runs table, run records and layout pictures |
