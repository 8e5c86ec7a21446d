#!/usr/bin/env bash
# ------------------------------------------------------------------------
# run_checks.sh    Landing checks of both levels
# ------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks
mkdir -p "$out"
rm -f "$out"/*.result
jobs=${CHECK_JOBS:-8}
side_jobs=$(((jobs + 1) / 2))

# Each step runs even after an earlier one failed, so one landing shows
# every miss. A step that cannot run counts as failed, and so does one
# whose branch ended before it did, since its result is written as a
# failure first.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo fail > "$out/$name.result"
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.result"
        tail -n 3 "$out/$name.log"
    else
        tail -n 40 "$out/$name.log"
    fi
    echo "== $name took $((SECONDS - start)) s"
}

# Function of the top, in the background
# Its mutant check takes more than half of the landing, the last minutes
# of it on one or two cores, so it starts first with all of CHECK_JOBS and
# the other steps run beside it with half as many. Its lines are printed
# once the other steps have ended.
(
    step top_function signoff run -j "$jobs" signoff/vihuela.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
) > "$out/background.log" 2>&1 &
background=$!

# Model, floorplan check and flow gates
step pytest python3 -m pytest -q tests

# Lock and the tile's function
step lock signoff lock
step tile_function signoff run -j "$side_jobs" signoff/vihuela_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"

# Function of both levels after ECO 1, on the patched sources
step eco_sources make eco-sources
step tile_eco_function signoff run -j "$side_jobs" signoff/vihuela_tile_eco1.toml --only lock,design,bench --out "$out/tile_eco_function"
step top_eco_function signoff run -j "$side_jobs" signoff/vihuela_eco1.toml --only lock,design,bench --out "$out/top_eco_function"

# The tile's directed runs on the patched sources. The bench check runs
# the design's own testbench only, and coverage runs the directed one.
step tile_eco_directed signoff run -j "$side_jobs" signoff/vihuela_tile_eco1_directed.toml --only lock,design,bench,coverage --out "$out/tile_eco_directed"

# The 1,100 MHz grade: its constraints as written from the 1.0 GHz files,
# and its configurations on the patched sources at 0.909 ns
step grade_sdc make grade-sdc-check
step tile_grade_design signoff run -j "$side_jobs" signoff/vihuela_tile_1100mhz.toml --only lock,design --out "$out/tile_grade_design"
step top_grade_design signoff run -j "$side_jobs" signoff/vihuela_1100mhz.toml --only lock,design --out "$out/top_grade_design"

# Release 1.3: the spare base's configurations, and ECO 2's with the top
# testbench's BIST run, on the ECO 2 sources
step spares_design signoff run -j "$side_jobs" signoff/vihuela_tile_spares.toml --only lock,design --out "$out/spares_design"
step top_spares_design signoff run -j "$side_jobs" signoff/vihuela_spares.toml --only lock,design --out "$out/top_spares_design"
step eco2_sources make eco2-sources
step top_eco2_design signoff run -j "$side_jobs" signoff/vihuela_eco2.toml --only lock,design --out "$out/top_eco2_design"
step top_eco2_bist signoff run -j "$side_jobs" signoff/vihuela_eco2.toml --only lock,design,bench -D design=designs/vihuela_eco2_bist.json --out "$out/top_eco2_bist"

# Release 1.4: the top's configuration on the power patch's sources
step power_sources make power-sources
step top_power_design signoff run -j "$side_jobs" signoff/vihuela_power.toml --only lock,design --out "$out/top_power_design"

# Function of the delivered release, in a second background branch
# It starts only after the power sources step, because its sources step
# would otherwise patch the same folders at the same time. The tile's
# directed runs take the ECO 1 directed configuration with release 1.4's
# tile design, since these checks read only the design, the extra bench
# and the locked limits from it.
release_sources=repair-sources release_config=signoff/vihuela_repair.toml
(
    step top_release_sources make "$release_sources"
    step top_release_function signoff run -j "$side_jobs" "$release_config" --only lock,design,bench,coverage --out "$out/top_release_function"
    step tile_power_function signoff run -j "$side_jobs" signoff/vihuela_tile_power.toml --only lock,design,bench,coverage,mutants --out "$out/tile_power_function"
    step tile_power_directed signoff run -j "$side_jobs" signoff/vihuela_tile_eco1_directed.toml -D design=designs/vihuela_tile_power.json --only lock,design,bench,coverage --out "$out/tile_power_directed"
) > "$out/release.log" 2>&1 &
release_branch=$!

# Tile through placement, with equivalence and its gates
step tile_flow make ci-tile
step tile_gates make ci-gates-tile
step tile_early signoff run -j "$side_jobs" signoff/vihuela_tile.toml --early build/vihuela_tile/place.def --out "$out/tile_early"

# Top through placement on the routed tile's views, with the floorplan
# rules of both levels and the top's constraints on its placed layout
step tile_views make route-tile views-tile
step top_place make place-top
step floorplan make check-tile
step top_early signoff run -j "$side_jobs" signoff/vihuela.toml --early build/vihuela/placed.def --out "$out/top_early"

# Summary of all branches
if ! wait "$background"; then
    echo fail > "$out/background.result"
fi
if ! wait "$release_branch"; then
    echo fail > "$out/release.result"
fi
cat "$out/background.log" "$out/release.log"

passed=0
failed=0
failures=()
for result in "$out"/*.result; do
    name=$(basename "$result" .result)
    if [ "$(cat "$result")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name (log in $out/$name.log)"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
