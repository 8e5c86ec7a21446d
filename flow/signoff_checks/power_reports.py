#!/usr/bin/env python3
# ------------------------------------------------------------------------
# power_reports.py    Power and IR tables of both levels' workloads
# ------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SRAM = "fakeram7_256x256"
TILE = "vihuela_tile"
RAILS = ("VDD", "VSS")
GROUPS = ("sequential", "combinational", "clock")


class Missing(Exception):
    pass


# ------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------

def check_of(report, name, folder):
    check = report["checks"].get(name)
    if not check or check.get("status") not in ("pass", "fail"):
        raise Missing(f"{folder}: the {name} check did not run")
    return check


def figure_of(check, name, folder):
    try:
        return float(check["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise Missing(f"{folder}: no {name} in the report") from None


def item_of(check, name, folder):
    for item in check["items"]:
        if item["name"] == name:
            return item
    raise Missing(f"{folder}: no item {name} in the report")


def macro_split(folder, macro_mw, macro_power):
    """SRAM and tile power in mW, from each instance's Liberty power and the figure added to each macro."""
    rows = (folder / "power" / "instances.tsv").read_text().splitlines()[1:]
    srams = [float(row.split("\t")[5]) * 1e3 for row in rows if row.split("\t")[1] == SRAM]
    tiles = [float(row.split("\t")[5]) * 1e3 for row in rows if row.split("\t")[1] == TILE]
    if SRAM not in macro_mw:
        raise Missing(f"{folder}: the macro model gives no figure for {SRAM}")
    sram_power = sum(srams) + len(srams) * macro_mw[SRAM]
    tile_power = macro_power - sram_power
    if not tiles:
        raise Missing(f"{folder}: the layout holds no {TILE}")
    return sram_power, tile_power, (tile_power - sum(tiles)) / len(tiles), macro_mw.get(TILE)


def read_run(folder, macros_file=None):
    path = folder / "report.json"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    report = json.loads(path.read_text())
    power = check_of(report, "power", folder)
    drop = check_of(report, "ir", folder)

    run = {figure: figure_of(power, f"{figure}_power_mw", folder) for figure in GROUPS + ("macro",)}
    run["total"] = figure_of(power, "power_mw", folder)
    run["failed"] = [f"{name} {item['name']}" for name, check in (("power", power), ("ir", drop))
                     for item in check["items"] if item["status"] != "pass"]

    # workload run and window, which only the notes state
    found = re.search(r"on the run (\S+),", item_of(power, "total", folder)["text"])
    window = [re.search(r"counted from (\S+) to (\S+) ns", note) for note in power.get("notes", [])]
    window = [match for match in window if match]
    if not found or not window:
        raise Missing(f"{folder}: the report names no workload run or no window")
    run["workload"] = found[1]
    run["window"] = (float(window[0][1]), float(window[0][2]))

    for rail in RAILS:
        text = item_of(drop, f"drop/{rail}", folder)["text"]
        value = re.match(r"\s*([\d.]+) %", text)
        if not value:
            raise Missing(f"{folder}: no drop on {rail} in '{text}'")
        run[rail] = float(value[1])

    # Each tile counts either with macro_mw or with the power of the tile's
    # own run, which the notes state.
    run["srams"], run["tiles"], run["tile_mw"], run["tile_own"] = 0.0, run["macro"], None, False
    if macros_file:
        with open(macros_file, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        run["srams"], run["tiles"], each, given = macro_split(folder, macro_mw, run["macro"])
        stated = [re.search(rf"each {TILE} counts with the (\S+) mW of its own run", note)
                  for note in power.get("notes", [])]
        stated = [float(match[1]) for match in stated if match]
        run["tile_mw"] = given if given is not None else (stated[0] if stated else None)
        run["tile_own"] = given is None
        if run["tile_mw"] is None or abs(each - run["tile_mw"]) > 0.001 * run["tile_mw"] + 0.001:
            raise Missing(f"{folder}: the macro power does not add up with {macros_file} and the tiles' figure")
    run["layout"] = next((f"{name} sha256 {digest[:12]}" for name, digest in report["inputs"].items()
                          if name.endswith(".def")), "no DEF among the inputs")
    return run


# ------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------

def level_table(level, runs, lines):
    lines.append(f"{level}")
    for workload, run in runs.items():
        tiles = f", tiles at {run['tile_mw']:g} mW each" if run["tile_mw"] is not None else ""
        lines.append(f"  {workload:<10}run {run['workload']}, {run['window'][0]:g} to {run['window'][1]:g} ns, "
                     f"{run['layout']}{tiles}")
    lines.append(f"  {'Workload':<10}{'Seq mW':>9}{'Comb mW':>9}{'Clock mW':>10}{'SRAMs mW':>10}"
                 f"{'Tiles mW':>10}{'Total mW':>10}{'VDD %':>8}{'VSS %':>8}")
    for workload, run in runs.items():
        lines.append(f"  {workload:<10}{run['sequential']:>9.2f}{run['combinational']:>9.2f}{run['clock']:>10.2f}"
                     f"{run['srams']:>10.2f}{run['tiles']:>10.2f}{run['total']:>10.2f}"
                     f"{run['VDD']:>8.3f}{run['VSS']:>8.3f}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Power and IR tables of the workload reports.")
    parser.add_argument("--reports", required=True, type=Path, help="folder of LEVEL_WORKLOAD report folders")
    parser.add_argument("--tile", nargs="+", required=True, help="workloads of the tile")
    parser.add_argument("--top", nargs="+", required=True, help="workloads of the top")
    parser.add_argument("--macros", nargs="+", default=[], help="WORKLOAD=FILE, the top's macro model of each")
    parser.add_argument("--scale", type=float, default=1.25, help="load of the IR requirement over full load")
    parser.add_argument("--budget", type=float, default=3.0, help="drop allowed to both levels together, %%")
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    macros = dict(entry.split("=", 1) for entry in args.macros)
    levels = {"tile": {}, "top": {}}
    failures = []
    for level, workloads in (("tile", args.tile), ("top", args.top)):
        for workload in workloads:
            try:
                levels[level][workload] = read_run(args.reports / f"{level}_{workload}",
                                                   macros.get(workload) if level == "top" else None)
            except (Missing, OSError, ValueError, KeyError) as error:
                failures.append(f"{level} {workload}: {error}")

    lines = [f"Power and IR drop of the workload reports in {args.reports}", ""]
    for level, runs in levels.items():
        if runs:
            level_table("Tile" if level == "tile" else "Top", runs, lines)
        for workload, run in runs.items():
            failures.extend(f"{level} {workload}: {failed} did not pass" for failed in run["failed"])

    # A top that counts its busy tiles at another figure than the tile's
    # full-load report read another report of the tile.
    if "full" in levels["tile"]:
        full = levels["tile"]["full"]["total"]
        for workload, run in levels["top"].items():
            if run["tile_own"] and abs(run["tile_mw"] - full) > 0.001 * full:
                failures.append(f"top {workload}: each tile counts with {run['tile_mw']:g} mW, "
                                f"not the {full:.4g} mW of the tile's full-load report")

    # Drop is linear in current, so the full-load drops of both levels are
    # scaled to the required load and added.
    if "full" in levels["tile"] and "full" in levels["top"]:
        lines.append(f"Hierarchy at {args.scale:g} times full load")
        lines.append(f"  {'Rail':<6}{'Tile %':>8}{'Top %':>8}{'Sum %':>8}{'Scaled %':>10}{'Budget %':>10}")
        for rail in RAILS:
            tile, top = levels["tile"]["full"][rail], levels["top"]["full"][rail]
            scaled = args.scale * (tile + top)
            lines.append(f"  {rail:<6}{tile:>8.3f}{top:>8.3f}{tile + top:>8.3f}{scaled:>10.3f}{args.budget:>10.2f}")
            if scaled > args.budget:
                failures.append(f"{rail} drops {scaled:.3f}% at {args.scale:g} times full load, over {args.budget:g}%")
        lines.append("")
    else:
        failures.append("no full-load report of both levels, so the hierarchy is not judged")

    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL power reports" if failures else "PASS power reports")
    text = "\n".join(lines) + "\n"
    if args.summary:
        args.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
