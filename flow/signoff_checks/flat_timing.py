#!/usr/bin/env python3
# ------------------------------------------------------------------------
# flat_timing.py    Verdict of the flat timing runs
# ------------------------------------------------------------------------

import argparse
import sys


def read_result(path):
    values = {}
    groups = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "group":
                fields = dict(zip(words[4::2], words[5::2]))
                groups.append({"group": int(words[1]), "block": words[2], "sram_clock": words[3],
                               **{key: float(value) for key, value in fields.items()}})
            else:
                values[words[0]] = words[1]
    for key in ("mode", "corner", "clock_tree", "setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key not in values:
            raise ValueError(f"{path} has no {key}")
    values["groups"] = groups
    return values


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing runs of every mode and corner.")
    parser.add_argument("--results", nargs="+", required=True)
    parser.add_argument("--limits", nargs="+", required=True, help="CORNER=PS, the lead permitted")
    parser.add_argument("--groups", type=int, required=True, help="groups that every run must report")
    parser.add_argument("--source", help="file naming the layouts that were timed")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    limits = {}
    for item in args.limits:
        corner, value = item.split("=")
        limits[corner] = float(value)

    lines = []
    failures = []
    runs = []
    for path in args.results:
        try:
            runs.append(read_result(path))
        except (OSError, ValueError) as error:
            failures.append(f"result not read: {error}")

    # provenance first, since the top may still be an estimate
    lines.append(f"Flat timing across the hierarchy, commit {args.commit}")
    if args.source:
        with open(args.source) as handle:
            lines.extend(line.rstrip() for line in handle)
    lines.append("")

    # slack table
    lines.append(f"{'Mode':<7}{'Corner':<8}{'Setup WNS':>10}{'Setup TNS':>11}{'Hold WNS':>10}{'Hold TNS':>10}"
                 f"{'Unannotated':>13}  (ps)")
    for run in runs:
        lines.append(f"{run['mode']:<7}{run['corner']:<8}{float(run['setup_wns']):>10.1f}"
                     f"{float(run['setup_tns']):>11.1f}{float(run['hold_wns']):>10.1f}"
                     f"{float(run['hold_tns']):>10.1f}{run.get('unannotated', '?'):>13}")
        for kind in ("setup", "hold"):
            if float(run[f"{kind}_wns"]) < 0.0:
                failures.append(f"{run['mode']} {run['corner']}: {kind} WNS {float(run[kind + '_wns']):.1f} ps, "
                                f"TNS {float(run[kind + '_tns']):.1f} ps")
        if run["clock_tree"] != "1":
            failures.append(f"{run['mode']} {run['corner']}: the top has no clock tree, so the lead is not checked")
    lines.append("")

    # read bus table: the lead is the latest register arrival less the SRAM
    # clock's, so a negative lead is a lag
    header = f"{'Group':<7}{'Run':<10}{'SRAM clock':>11}{'Registers':>18}{'Lead':>8}{'Limit':>7}" \
             f"{'Bus setup':>11}{'Bus hold':>10}  (ps)"
    lines.append(header)
    for run in runs:
        name = f"{run['mode']}/{run['corner']}"
        limit = limits.get(run["corner"])
        if limit is None:
            failures.append(f"{name}: no lead limit for corner {run['corner']}")
            continue
        if len(run["groups"]) != args.groups:
            failures.append(f"{name}: {len(run['groups'])} groups timed, not {args.groups}")
        for group in run["groups"]:
            span = f"{group['first']:.1f}-{group['last']:.1f}"
            lines.append(f"{group['group']:<7}{name:<10}{group['sram']:>11.1f}{span:>18}{group['lead']:>8.1f}"
                         f"{limit:>7.0f}{group['setup']:>11.1f}{group['hold']:>10.1f}")
            if group["lead"] > limit:
                failures.append(f"{name} group {group['group']}: the SRAM clock leads by {group['lead']:.1f} ps, "
                                f"over {limit:.0f} ps")
    lines.append("")

    if not runs:
        failures.append("no run was timed")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL flat timing" if failures else "PASS flat timing")

    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
