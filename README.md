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

![Placed top level, tiles along the south edge and SRAMs above them](runs/vihuela_placed.png)

The design is **not signed off**. The tile passes its whole sign-off run. The
top is routed to GDS with the tiles merged in, and its sign-off is open.

## Targets and results

The following table compares the targets with what has been measured. Every
figure names the run that gave it. The run records in runs/ give the commit
of each run, and runs/runs.csv lists them all.

| Target | Required | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, all corners | vihuela_tile_signoff |
| Top sign-off | SIGNOFF PASS | first whole run FAIL on 4 checks; a partial run on the fixed layout passed all 21 layout, logic and timing checks; no whole run yet | vihuela_top_routed |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | tile +193.4 ps (routed, extracted); top +9.2 ps (first routed top, extracted); flat func +16.0 ps | vihuela_tile_signoff, vihuela_top_routed, vihuela_flat_timing |
| Hold at SS and FF | not negative | tile +4.8 ps at FF (routed); top +2.1 ps at FF in func (first routed top); flat func +5.6 ps at FF | vihuela_tile_signoff, vihuela_top_routed, vihuela_flat_timing |
| Compare rate | 2,048 bits per cycle | 2,048 | top bench, run workload |
| Load of a session | 4,096 cycles | 4,096 | top bench, run workload |
| Stimulus to frame write | at most 5 cycles | 5 | tile bench, every run |
| Tile outline | 2:1 at 52% | 133.38 x 66.69 um, 52.1% of the scan-inserted cells, 60.2% with tree and repair | vihuela_tile_routed, vihuela_tile_signoff |
| Channels between tiles | at most 10 um | 8.4 um | vihuela_top_place_scan |
| Scan chains | at most 400 flops | tile 373 to 386; top 253 to 284 | vihuela_checks_netlist |
| Scan shift through every chain | every chain | 24 of 24 (tile, routed); 210 of 210 (top placed with routed tiles) | vihuela_checks_netlist |
| No unknown control output after reset | none | none at either level | vihuela_checks_netlist |
| Flops behind clock gates | at least 92% | tile 100.0% (routed); top 98.6% (placed) | vihuela_checks_netlist |
| SLVT share | at most 35% | 0% at both levels | vihuela_checks_netlist |
| Static IR drop | tile 0.6%, top 1.8% at full load | tile 0.31%; top passed its bar in both whole runs | vihuela_tile_signoff, vihuela_top_routed |
| Idle and one-tile power | at most 15% and 25% of full load | idle 2.2% of full-load cell power; one tile 22.5% of full load with SRAMs (SRAM figures are estimates) | vihuela_power_ratios |
| SRAM clock lead on the read bus | at most 150 ps at SS, 101 ps at FF | every SRAM clock lags its tile's registers, by 55 to 95 ps at SS and 3 to 41 ps at FF | vihuela_flat_timing |
| Instances | about 200,000 | 8 x 26,153 (routed tiles) + 67,420 (first routed top) = 276,644, fillers aside | vihuela_tile_routed, vihuela_top_routed |
| Signal layers | tile M1 to M6, top M1 to M7 | both held by the routing check of their whole runs | vihuela_tile_signoff, vihuela_top_routed |

## Status

The status is that of commit 787880f and the runs named below.

Closed:

- Specification, interface description, constraints derivation, design
  review table (findings R1 to R8 of the first review and S1 to S6 of the
  second) and integration notes, in doc/.
- Reference model, the RTL of both levels at full size (fail-log depth 22),
  and the self-checking testbenches of both levels, which pass every run in
  the testbench simulator and in the sign-off command's bench check. The
  mutant check passes at both levels; the coverage check passes at both
  levels (tile 100% of lines and branches, top 100% of lines and 99.7% of
  branches).
- The tile from RTL to GDS, signed off whole (SIGNOFF PASS, run
  vihuela_tile_signoff).
- The top from RTL to a routed GDS on the tile's views, with its own scan
  chains and the tiles' GDS merged in, and the project's checks: scan shift
  through all 210 chains and no unknown control output after reset (on the
  placed top with the routed tiles), clock-gated and SLVT shares, power
  ratios and flat timing in func (on the first routed top).

Open:

- Top sign-off: its first whole run (build of commit 9cf57bc) failed on
  crossings and constrained (the 192 tile scan outputs, whose timing views
  gave them no arc), on hold in shift at every corner (the ring nodes'
  crossing paths, which the top's repair did not see in shift) and on one DRC
  marker. The views now leave scan_en free, the top repairs shift hold after
  its tree and keeps signal wires off M1 (commits a2795f3, ebeae35, 17dfb6e).
  A partial run on that layout (commit 787880f) passed all 21 layout,
  logic and timing checks it ran, drc, levels, crossings, constrained and
  slack among them; the function checks, which pass in CI, were left out.
  The top has no whole run on the fixed layout yet, so it is not signed off.
- Flat timing and the power ratios were measured on the first routed top and
  have not been run again on the fixed layout. Flat timing then failed in
  shift (setup -414.9 ps on scan_en to scan_out, hold -229.3 ps on the ring
  nodes' crossing paths), which the fixes above address.
- RTL freeze has not been declared, since the top's timing may still call
  for RTL changes.
- The SRAM model is typical only and the kit ships no layout of it, so every
  figure that rests on it is an estimate and the SRAMs are black boxes to
  DRC and LVS.
- Listed weaknesses: the tile's FF hold margin is +4.8 ps; the routed tile
  holds 26,153 instances against the plan's 23,000; the RECORD_COUNT and
  OVERFLOW_COUNT saturations are not reached by any test; one top mutant
  (a BIST checker flag that no port shows) survives.

## Use

The landing checks are run by

    tests/run_checks.sh

which `.ci/run` calls after installing what they need. They run the model,
check and flow tests, the sign-off command's lock, design, bench and mutant
checks at both levels, the tile's flow through placement with its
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
| `make ci-gates-tile`, `make ci-gates-top` | The flow's own gates on constraints, endpoints, macros and supplies |

Sign-off is the installed command `signoff`, configured in signoff/ for each
level (`signoff run signoff/vihuela_tile.toml`, then `signoff run
signoff/vihuela.toml`). The locked limits are in signoff/*.limits.toml, and
open items in signoff/pending.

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
