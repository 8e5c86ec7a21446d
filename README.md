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

## Release 1.0

Release 1.0 is commit 1448864. `make signoff` in a clean checkout of commit
8ffb504 rebuilt both levels from RTL to GDS, and the tile's whole sign-off run
ended with SIGNOFF PASS. The top's whole run failed there on two of its 24
gate-level runs, where the testbench judged an output before the first reset
had acted. The testbench was mended at commit 1448864, which changes nothing
else that the builds read, and the top's whole run was repeated in the same
checkout, on the same layouts, with SIGNOFF PASS in both modes and at every
corner. The project's own checks passed on the final netlists (run
vihuela_release). The RTL is frozen at commit 88e32e1, and signoff/pending is
empty. Later commits change only documents and run records.

A block owner should know the following before taking the block on.

- The SRAM model is typical only and the kit ships no layout of it. Every
  figure that rests on it (read bus timing, SRAM power, the drop near the
  SRAMs) is an estimate, and the SRAMs are black boxes to DRC and LVS.
- The port budgets count from the mean clock arrival at the top's own
  registers. The top's registers are balanced to the tiles' registers at FF,
  and come 36 ps after them at SS, which the tile's own port budgets do not
  allow for (design review, case C2). The top's sign-off and flat timing
  check the real paths.
- Hold margins are thin: +3.6 ps at the top (FF), +4.8 ps in the tile, and
  +2.9 ps in flat timing across both levels.
- Sign-off's DRC samples 388 of the top's 1,938 windows on each run.
- The block holds 262,016 instances against the plan's 210,000: the top's
  16,727 tap cells over its die and 3,478 hold cells, 2,052 of them one on
  each fabric read bit.

## Targets and results

The following table compares the targets with what has been measured. Every
figure names the run that gave it, and runs/runs.csv lists the runs with
their commits. Run vihuela_release is the release run described above.

| Target | Required | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, all corners | vihuela_release |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, all corners | vihuela_release |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | tile +193.4 ps; top +49.3 ps; flat func +63.9 ps | vihuela_release |
| Hold at SS and FF | not negative | tile +4.8 ps; top +3.6 ps; flat +2.9 ps | vihuela_release |
| Compare rate | 2,048 bits per cycle | 2,048 | vihuela_release (top bench, run workload) |
| Load of a session | 4,096 cycles | 4,096 | vihuela_release (top bench, run workload) |
| Stimulus to frame write | at most 5 cycles | 5 | vihuela_release (tile bench, every run) |
| Tile outline | 2:1 at 52%, at most 8,896 um2 | 133.38 x 66.69 um (8,895.1 um2), 52.1% of the scan-inserted cells, 60.2% with tree and repair | vihuela_release, vihuela_tile_routed |
| Top outline | at most 191,040 um2 | 1,133.892 x 168.480 um (191,038.1 um2) | vihuela_release |
| Channels between tiles | at most 10 um | 8.316 um | vihuela_release |
| Clock-pin slew at TT | at most 60 ps | tile 27.1 ps; top 27.6 ps | vihuela_release |
| Scan chains | at most 400 flops | tile 373 to 386; top 253 to 284 | vihuela_release |
| Scan shift through every chain | every chain | 24 of 24 (tile); 210 of 210 (top with its tiles) | vihuela_release |
| No unknown control output after reset | none | none at either level | vihuela_release |
| Flops behind clock gates | at least 92% | tile 100.0%; top 98.6% | vihuela_release |
| SLVT share | at most 35% | 0% at both levels | vihuela_release |
| Static IR drop at full load | tile 0.6%, top 1.8% | tile 0.298% (VDD) and 0.316% (VSS); top 0.734% and 0.971% | vihuela_release |
| IR drop of the hierarchy at 1.25 times full load | at most 3% per rail | 1.29% (VDD) and 1.61% (VSS) | vihuela_release |
| Idle and one-tile power | at most 15% and 25% of full load | idle 2.3% of full-load cell power; one tile 22.0% of full load with SRAMs (SRAM figures are estimates) | vihuela_release |
| SRAM clock lead on the read bus | at most 150 ps at SS, 101 ps at FF | lags of 2 to 23 ps at SS, leads of at most 17.7 ps at FF | vihuela_release |
| March BIST on the final netlist | passes, and fails in the right group | clean pass of all eight SRAMs; a stuck bit fails its own group alone | vihuela_release |
| Line and branch coverage | at least 90% | tile 100% and 100%; top 100% and 99.7% | vihuela_release |
| Instances | about 200,000 | 8 x 26,153 (routed tiles) + 52,792 (routed top) = 262,016, fillers aside | vihuela_release, vihuela_top_hold_closure |
| Hold cells at the top | fewer than 4,000 | 3,478 (19,740 before) | vihuela_top_hold_closure |

## Status

Closed:

- Specification, interface description, constraints derivation, design
  review table (findings R1 to R8 of the first review, S1 to S6 of the
  second, and C1 to C3 of the review of the changed clock plan) and
  integration notes for the chip integrator, in doc/.
- Reference model, the RTL of both levels at full size (fail-log depth 22),
  and the self-checking testbenches of both levels. The RTL is frozen at
  commit 88e32e1, and an RTL change needs a reason from a report, a review or
  a failing test, written in its commit.
- Both levels from RTL to GDS with scan, clock trees and routing, and their
  hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC of each level, with a checksum manifest).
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
- Whole sign-off of both levels with SIGNOFF PASS in the release run, and the
  project's checks on the final netlists: scan shift through all 210 chains,
  no unknown control output after reset, gated-flop and SLVT shares, the
  BIST, flat timing in both modes at SS and FF, and the power ratios.
- Line and branch coverage and the mutant check of both levels run in the
  landing checks, as does a check that every document renders cleanly. A
  trial of the landing checks on commit 9f9483d in a clean clone with an
  empty HOME passed every item but the lock comparison, which read a stale
  copy of the locked limits outside the repository, and the tile's early
  run, which was stopped by hand; both passed when repeated.

Open and weaknesses:

- The SRAM model is typical only and the kit ships no layout of it (see the
  release section).
- The tile's port budgets assume the top's registers at the tile's mean,
  and the top now clocks them 36 ps later at SS (design review, case C2).
- Sign-off's DRC samples 388 of the top's 1,938 windows on each run.
- The block holds 262,016 placed instances against the plan's 210,000. The
  routed tile holds 26,153 against 23,000, and the routed top 52,792 against
  25,000, with 16,727 taps and 3,478 hold cells.
- One top control mutant (the BIST checker's `started` flag left out of
  reset) survives. Its register reloads a signal that the sequencer clears in
  the first cycle of reset, so no test at the ports can see it.
- Lowering READ_LATENCY while a word is in flight can skip that word's
  compare. The interface description requires software to lower it only
  while BUSY is 0.
- The BIST sets BIST_DONE until CLEAR, reports failures only at its end, and
  ends only when the eight sequencers finish in one cycle, with no timeout
  (run vihuela_bist_netlist).
- The top's RECORD_COUNT saturation runs inside the backpressure run, since
  the sign-off command accepts at most 12 bench runs.
- The one-tile power and IR report counts every SRAM at the reading figure,
  since one figure serves all eight, which overstates it.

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
| `make signoff` | `make handoff`, then the whole sign-off of the tile and the top, the netlist checks, flat timing and power ratios, and the power and IR reports |
| `make netlist-checks`, `make flat-timing`, `make power-ratios` | The project's own checks on the newest netlists of both levels (the netlist checks include `make bist-netlist`) |
| `make power-reports` | Sign-off's power and IR over the idle, one-tile and full-load windows of both levels, with one table per level and a picture of the top's drop |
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
