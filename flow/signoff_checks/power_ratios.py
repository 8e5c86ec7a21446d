#!/usr/bin/env python3
# ------------------------------------------------------------------------
# power_ratios.py    File lists, windows and ratios of the power runs
# ------------------------------------------------------------------------

import argparse
import json
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule\b", re.M | re.S)
FLAVOUR = re.compile(r"\b\w+_ASAP7_75t_(\w+)\b")


# ------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------

def write_list(path, files):
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def twins(models, netlists, out):
    flavours = set()
    for path in netlists:
        with open(path) as handle:
            flavours.update(FLAVOUR.findall(handle.read()))
    flavours.discard("R")

    # The kit models its RVT cells only. The other flavours have the same
    # function, so each gets a renamed copy of the RVT module.
    bodies = {}
    for path in models:
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                bodies[match.group(1)] = match.group(2)
    if flavours and not bodies:
        sys.exit("power_ratios: the cell models hold no RVT module")

    with open(out, "w") as handle:
        handle.write("// written by flow/signoff_checks/power_ratios.py from the kit's RVT models\n")
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        for flavour in sorted(flavours):
            for name in sorted(bodies):
                handle.write(f"module {name}_ASAP7_75t_{flavour}{bodies[name]}endmodule\n\n")
        handle.write("`endcelldefine\n")
    return sorted(flavours)


def files(args):
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]["files"]
    models = args.models

    # The SRAM model comes with the bench, so the netlists take the bench
    # whole and the RTL takes the design's files before it.
    write_list(f"{args.out}/rtl.f", models + design["files"] + bench + [args.harness])
    flavours = twins(models, args.netlists, f"{args.out}/twins.v")
    write_list(f"{args.out}/gate.f", models + [f"{args.out}/twins.v"] + args.netlists + bench + [args.harness])
    print(f"file lists in {args.out}: twins of flavours {' '.join(flavours) or 'none'}")


def plusargs(args):
    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    found = [run for run in runs if f"+test={args.test}" in run.split()]
    if len(found) != 1:
        sys.exit(f"power_ratios: {len(found)} bench runs of test {args.test} in {args.design}")
    print(found[0])


# ------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------

def window(args):
    with open(args.log) as handle:
        text = handle.read()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        sys.exit(f"power_ratios: the run in {args.log} did not pass")

    # The idle run marks its own window. A compare run's window spans the
    # frame write strobes, which the wrapper reports.
    if args.idle:
        start = re.search(r"^FIGURE idle_start_ns (\d+)$", text, re.M)
        end = re.search(r"^FIGURE idle_end_ns (\d+)$", text, re.M)
        if not start or not end:
            sys.exit(f"power_ratios: {args.log} gives no idle window")
        print(f"+power_from_ns={start.group(1)} +power_to_ns={end.group(1)} +power_idle")
        return
    found = re.search(r"^POWER window (\S+) (\S+) strobes((?: \d+)+)$", text, re.M)
    if not found or float(found.group(1)) < 0.0:
        sys.exit(f"power_ratios: {args.log} shows no frame write strobe")
    print(f"+power_from_ns={found.group(1)} +power_to_ns={found.group(2)}")


# ------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------

def read_power(stem):
    with open(f"{stem}.json") as handle:
        groups = json.load(handle)
    activity = {"macros": {}}
    with open(f"{stem}.activity") as handle:
        for line in handle:
            words = line.split()
            if words[0] == "macro":
                activity["macros"][words[1]] = float(words[2])
            elif words:
                activity[words[0]] = words[1:]
    span = "?"
    try:
        with open(f"{stem}.window") as handle:
            bounds = dict(re.findall(r"\+power_(from|to)_ns=(\S+)", handle.read()))
        span = f"{float(bounds['to']) - float(bounds['from']):.0f}"
    except (OSError, KeyError, ValueError):
        pass
    cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")) * 1e3
    return {"cells": cells, "window": span, "annotated": int(activity["annotated"][0]),
            "unannotated": int(activity["unannotated"][0]), "reads": activity["macros"]}


def judge(args):
    reading, disabled = args.sram_mw
    runs = {}
    failures = []
    for name, stem in (("full", args.full), ("one", args.one), ("idle", args.idle)):
        try:
            runs[name] = read_power(stem)
        except (OSError, KeyError, ValueError, IndexError) as error:
            failures.append(f"{name}: power not read from {stem}: {error}")

    lines = [f"Power ratios of the three workloads, commit {args.commit}"]
    if args.source:
        with open(args.source) as handle:
            lines.extend(line.rstrip() for line in handle)
    lines.append(f"Each SRAM is taken at {disabled:g} mW disabled and {reading:g} mW reading in every cycle, "
                 "in proportion to its clocked cycles, so the SRAM figures are estimates.")
    lines.append("")

    if len(runs) == 3:
        # each SRAM between its disabled and reading figures by its share of
        # clocked cycles, which are all reads in these windows
        for name, run in runs.items():
            if not run["reads"]:
                failures.append(f"{name}: no SRAM clock was found")
            covered = 100.0 * run["annotated"] / max(run["annotated"] + run["unannotated"], 1)
            if covered < args.min_annotated:
                failures.append(f"{name}: {covered:.1f}% of the pins take their activity from the dump, "
                                f"under {args.min_annotated:g}%")
            run["srams"] = sum(disabled + (reading - disabled) * min(share, 1.0)
                               for share in run["reads"].values())
            run["total"] = run["cells"] + run["srams"]

        lines.append(f"{'Workload':<10}{'Window ns':>10}{'Cells mW':>10}{'SRAMs mW':>10}{'Total mW':>10}"
                     f"{'SRAMs reading':>15}{'Pins annotated':>16}")
        for name, run in runs.items():
            clocked = sum(run["reads"].values())
            lines.append(f"{name:<10}{run['window']:>10}{run['cells']:>10.2f}{run['srams']:>10.2f}"
                         f"{run['total']:>10.2f}{clocked:>15.2f}{run['annotated']:>16}")
        lines.append("")

        if runs["full"]["cells"] > 0.0:
            idle_ratio = 100.0 * runs["idle"]["cells"] / runs["full"]["cells"]
            one_ratio = 100.0 * runs["one"]["total"] / runs["full"]["total"]
            lines.append(f"{'Ratio':<48}{'Value':>8}{'Limit':>8}")
            lines.append(f"{'Idle cells over full-load cells':<48}{idle_ratio:>7.1f}%{args.idle_limit:>7.0f}%")
            lines.append(f"{'One tile over full load, SRAMs included':<48}{one_ratio:>7.1f}%"
                         f"{args.one_limit:>7.0f}%")
            lines.append("")
            if idle_ratio > args.idle_limit:
                failures.append(f"idle standard-cell power is {idle_ratio:.1f}% of full load, "
                                f"over {args.idle_limit:g}%")
            if one_ratio > args.one_limit:
                failures.append(f"one-tile power is {one_ratio:.1f}% of full load, over {args.one_limit:g}%")
        else:
            failures.append("the full-load run gives no standard-cell power")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL power ratios" if failures else "PASS power ratios")
    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="File lists, windows and ratios of the power runs.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("files")
    command.add_argument("--design", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--harness", required=True, help="the wrapper that marks the window")
    command.add_argument("--out", required=True)
    command.set_defaults(run=files)

    command = commands.add_parser("plusargs")
    command.add_argument("--design", required=True)
    command.add_argument("--test", required=True)
    command.set_defaults(run=plusargs)

    command = commands.add_parser("window")
    command.add_argument("--log", required=True)
    command.add_argument("--idle", action="store_true")
    command.set_defaults(run=window)

    command = commands.add_parser("judge")
    command.add_argument("--full", required=True, help="stem of the full-load run's reports")
    command.add_argument("--one", required=True)
    command.add_argument("--idle", required=True)
    command.add_argument("--sram-mw", nargs=2, type=float, required=True, metavar=("READING", "DISABLED"))
    command.add_argument("--idle-limit", type=float, required=True)
    command.add_argument("--one-limit", type=float, required=True)
    command.add_argument("--min-annotated", type=float, default=95.0, help="%% of pins with activity")
    command.add_argument("--source")
    command.add_argument("--commit", default="unknown")
    command.add_argument("--summary", required=True)
    command.set_defaults(run=judge)

    args = parser.parse_args()
    return args.run(args) or 0


if __name__ == "__main__":
    sys.exit(main())
