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
`vihuela_tile`, the SRAMs and its own logic, in ASAP7 at 1.0 GHz.

![Routed top level, tiles along the south edge and SRAMs above them](runs/vihuela_routed.png)

Both levels are **signed off**: the tile and the top each end their whole
sign-off run with SIGNOFF PASS, in both modes, on a layout that a clean
checkout rebuilds exactly (run vihuela_top_signoff, layouts of commit 230b4c0,
testbenches of commit 969adc0). The RTL is frozen at commit 88e32e1.

## Targets and results

The following table compares the targets with what has been measured. Every
figure names the run that gave it. The run records in runs/ give the commit
of each run, and runs/runs.csv lists them all. The top's figures come from
`make signoff` in a clean checkout of commit 230b4c0.

| Target | Required | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, all corners | vihuela_tile_signoff, vihuela_top_signoff |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, all corners | vihuela_top_signoff |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | tile +193.4 ps; top +23.4 ps; flat func +17.3 ps | vihuela_tile_signoff, vihuela_top_signoff, vihuela_flat_timing |
| Hold at SS and FF | not negative | tile +4.8 ps at FF; top +9.0 ps at FF; flat +5.6 ps at FF (inside a tile) | vihuela_tile_signoff, vihuela_top_signoff, vihuela_flat_timing |
| Compare rate | 2,048 bits per cycle | 2,048 | top bench, run workload |
| Load of a session | 4,096 cycles | 4,096 | top bench, run workload |
| Stimulus to frame write | at most 5 cycles | 5 | tile bench, every run |
| Tile outline | 2:1 at 52% | 133.38 x 66.69 um, 52.1% of the scan-inserted cells, 60.2% with tree and repair | vihuela_tile_routed, vihuela_tile_signoff |
| Channels between tiles | at most 10 um | 8.316 um (floorplan of the clean build, as in vihuela_top_routed) | vihuela_top_routed |
| Clock-pin slew at TT | at most 60 ps | tile 27.1 ps; top 25.2 ps | vihuela_tile_signoff, vihuela_top_signoff |
| Scan chains | at most 400 flops | tile 373 to 386; top 253 to 284 | vihuela_checks_netlist |
| Scan shift through every chain | every chain | 24 of 24 (tile); 210 of 210 (top with its tiles), final netlists | vihuela_checks_netlist |
| No unknown control output after reset | none | none at either level, final netlists | vihuela_checks_netlist |
| Flops behind clock gates | at least 92% | tile 100.0%; top 98.6%, final netlists | vihuela_checks_netlist |
| SLVT share | at most 35% | 0% at both levels | vihuela_checks_netlist |
| Static IR drop at full load | tile 0.6%, top 1.8% | tile 0.31%; top 0.50% (VDD) and 0.44% (VSS) from the bump array | vihuela_tile_signoff, vihuela_top_signoff |
| Idle and one-tile power | at most 15% and 25% of full load | idle 2.3% of full-load cell power; one tile 22.3% of full load with SRAMs (SRAM figures are estimates) | vihuela_power_ratios |
| SRAM clock lead on the read bus | at most 150 ps at SS, 101 ps at FF | every SRAM clock lags its tile's registers, by 55 to 126 ps at SS and 16 to 71 ps at FF | vihuela_flat_timing |
| Line and branch coverage | at least 90% | tile 100% and 100%; top 100% and 99.7% | vihuela_tile_signoff, vihuela_top_signoff |
| Instances | about 200,000 | 8 x 26,153 (routed tiles) + 69,379 (routed top) = 278,603, fillers aside | vihuela_tile_routed, vihuela_top_signoff |

## Status

The status is that of commit 230b4c0 for both layouts and of commit 969adc0
for the testbenches. Later commits change only documents and run records.
The landing checks passed on commit a95e71d in a clean clone with an empty
HOME (11 passed, 0 failed, 26 min).

Closed:

- Specification, interface description, constraints derivation, design
  review table (findings R1 to R8 of the first review and S1 to S6 of the
  second) and integration notes, in doc/.
- Reference model, the RTL of both levels at full size (fail-log depth 22),
  and the self-checking testbenches of both levels. RTL freeze: the RTL is
  frozen at commit 88e32e1, its last change, and none of the runs since has
  called for another. From here on an RTL change needs a reason from a
  report, a review or a failing test, written in its commit.
- Both levels from RTL to GDS with scan, clock trees and routing, and their
  hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC of each level).
- Whole sign-off of both levels with SIGNOFF PASS, run by `make signoff` in a
  clean checkout, which also ran the project's own checks on the final
  netlists: scan shift through all 210 chains, no unknown control output
  after reset, gated-flop and SLVT shares, flat timing in both modes at SS
  and FF, and the power ratios.
- Line and branch coverage and the mutant check of both levels run in the
  landing checks. After the whole runs, the tile's testbench gained an exact
  check of the fall of `busy` (commit d008dd6) and a run that raises
  READ_LATENCY with words in flight (commit 969adc0), which catches the
  tile's last surviving mutant (30 of 30). Both levels were then run whole
  again at commit 969adc0 on the same layouts, and both passed (runs
  vihuela_tile_signoff and vihuela_top_signoff, section 5). The top's bench
  gained the saturation of RECORD_COUNT before the runs.

Open and weaknesses:

- The SRAM model is typical only and the kit ships no layout of it, so every
  figure that rests on it is an estimate and the SRAMs are black boxes to
  DRC and LVS.
- Sign-off's DRC samples 388 of the top's 1,938 windows on each run.
- The tile's hold margin at FF is +4.8 ps alone and +5.6 ps in flat timing.
  The top's setup margin at SS is +23.4 ps.
- The block holds 278,603 placed instances against the plan's 210,000. The
  routed tile holds 26,153 against 23,000, and the routed top 69,379 against
  25,000: 19,740 hold buffers (the SRAM inputs need hold at every corner, and
  shift adds the ring nodes' crossings), 16,777 taps over the die and 15,190
  repair, port and scan buffers (count of the clean build's DEF).
- One top control mutant (the BIST checker's `started` flag left out of
  reset) survives. Its register reloads a signal that the sequencer clears in
  the first cycle of reset, so no test at the ports can see it.
- Lowering READ_LATENCY while a word is in flight can skip that word's
  compare. The interface description requires software to lower it only
  while BUSY is 0.
- The top's RECORD_COUNT saturation runs inside the backpressure run, since
  the sign-off command accepts at most 12 bench runs.

## Use

The landing checks are run by

    tests/run_checks.sh

which `.ci/run` calls after installing what they need. They run the model,
check and flow tests, the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, the tile's flow through placement with its
equivalence check and its gates, the tile's routing and views, the top's
placement on them, the floorplan rules of both levels, and the early
sign-off of both levels. The last line gives the count of passed and failed
steps.

The main make targets are listed in the following table.

| Target | Result |
|---|---|
| `make place-tile`, `make ci-tile` | Tile synthesized, floorplanned, scan-stitched and placed, with timing, floorplan check and equivalence |
| `make route-tile`, `make views-tile` | Tile clock tree, routing, GDS and its views for the top |
| `make place-top` | Top synthesized, floorplanned, scan-stitched and placed on the tile's views |
| `make route-top`, `make views-top` | Top clock tree, routing, GDS with the tiles merged, and its views |
| `make handoff` | Both levels built, and their hand-off views collected in build/handoff with a checksum manifest |
| `make signoff` | `make handoff`, then the whole sign-off of the tile and the top, then the netlist checks, flat timing and power ratios |
| `make netlist-checks`, `make flat-timing`, `make power-ratios` | The project's own checks on the newest netlists of both levels |
| `make ci-gates-tile`, `make ci-gates-top` | The flow's own gates on constraints, endpoints, macros and supplies |
| `make` | Every result: both levels to their hand-off views and the routed pictures |

Sign-off is the installed command `signoff`, configured in signoff/ for each
level (`signoff run signoff/vihuela_tile.toml`, then `signoff run
signoff/vihuela.toml`, which reads the tile's report). The locked limits are
in signoff/*.limits.toml, and open items in signoff/pending, which is now
empty. A top built before the tile is routed can take a stand-in of the tile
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
| doc/ | Specification, interface description, constraints, design review and integration notes |
| rtl/ | SystemVerilog of the tile (rtl/tile), the top (rtl/top) and the cell wrappers (rtl/common) |
| model/ | Python reference model and the generators of the testbench vectors |
| tb/ | Testbenches of both levels and the SRAM's behavioural model |
| tests/ | Project tests, with their inputs in tests/cases |
| constraints/ | SDC of each level and mode |
| flow/ | Floorplan, scan, power grid, placement, clock tree and routing scripts |
| tools/ | Tool commands and their notes |
| signoff/ | Sign-off configurations, locked limits and pending items |
| runs/ | Runs table, run records and layout pictures |
