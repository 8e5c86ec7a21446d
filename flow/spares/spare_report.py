#!/usr/bin/env python3
# ------------------------------------------------------------------------
# spare_report.py    Spare clusters, reach and share of a level
# ------------------------------------------------------------------------

import argparse
import collections
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_layout import SPARE_PATTERN, box, kind_of, read_def, read_lef, row_height  # noqa: E402
from spare_set import CLUSTER, SUFFIX  # noqa: E402

# Every input of a spare is tied low, so its leakage is that of the state
# with all inputs at 0, averaged over what the ties leave open (the
# flop's stored value).
TIED = 0


# ------------------------------------------------------------------------
# Liberty leakage
# ------------------------------------------------------------------------

def read_leakage(paths, cells):
    """Leakage in W of each named cell in its tied state."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)\s*([munpf]?)W', text)
        scale = int(unit.group(1)) * {"": 1, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[unit.group(2)]
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in cells or name in leakage:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            inputs = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*input", body))
            states = collections.defaultdict(float)
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                states[when.group(1) if when else ""] += float(value.group(1)) * scale
            tied = [value for when, value in states.items() if satisfiable(when, inputs)]
            if tied:
                leakage[name] = sum(tied) / len(tied)
            else:
                total = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
                if total:
                    leakage[name] = float(total.group(1)) * scale
    return leakage


def satisfiable(when, inputs):
    """Whether a Liberty condition can hold with every input tied."""
    if not when:
        return True
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    free = [name for name in names if name not in inputs]
    for values in itertools.product((False, True), repeat=len(free)):
        scope = {name: bool(TIED) for name in names if name in inputs}
        scope.update(zip(free, values))
        if eval(expression, {"__builtins__": {}}, scope):
            return True
    return False


# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Spare cells of a routed level against their plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from a logic cell")
    parser.add_argument("--share", nargs=2, type=float, default=[0.01, 0.02], metavar=("LOW", "HIGH"),
                        help="bounds of the spares' share of the logic cells")
    parser.add_argument("--near", default="", help="cells whose distance to the nearest cluster is listed")
    parser.add_argument("--liberty", nargs="+", action="append", default=[], metavar=("CORNER", "FILE"),
                        help="a corner's name and its Liberty files, for the spares' leakage; repeatable")
    parser.add_argument("--list", required=True, help="spare-cell list to write")
    parser.add_argument("--generator", default="flow/spares/spare_report.py",
                        help="what the list's header names as its generator")
    args = parser.parse_args(argv)

    macros, _, _ = read_lef(args.lef)
    layout = read_def(args.def_file)
    dbu = layout.dbu
    faults = []

    # clusters and their contents
    clusters = collections.defaultdict(list)
    logic = []
    tap_area = 0.0
    for component in layout.components:
        if component.master not in macros:
            raise SystemExit(f"spare_report: no LEF for {component.master}")
        kind = kind_of(component, macros)
        if kind == "spare":
            clusters[int(SPARE_PATTERN.match(component.name).group(1))].append(component)
        elif kind == "logic":
            logic.append(component)
        elif kind == "tap":
            tap_area += macros[component.master].width * macros[component.master].height
    wanted = collections.Counter({family + SUFFIX: count for family, count, _ in CLUSTER})
    for number, members in sorted(clusters.items()):
        found = collections.Counter(member.master for member in members)
        if found != wanted:
            missing = wanted - found
            extra = found - wanted
            faults.append(f"cluster c{number:02d} is incomplete: missing {dict(missing) or 'none'}, "
                          f"extra {dict(extra) or 'none'}")
    if not clusters:
        faults.append("no spare cells")

    centres = {}
    for number, members in clusters.items():
        boxes = [box(member, macros, dbu) for member in members]
        centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / dbu,
                           (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / dbu)

    # reach of every logic cell
    worst = 0.0
    beyond = []
    near = []
    for component in logic:
        x0, y0, x1, y1 = box(component, macros, dbu)
        x, y = (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu
        ranked = sorted((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        distance = ranked[0][0] if ranked else float("inf")
        worst = max(worst, distance)
        if distance > args.reach:
            beyond.append((distance, component.name))
        if args.near and re.search(args.near, component.name.replace("\\", "")):
            near.append((component.name.replace("\\", ""), ranked[:2]))
    if beyond:
        beyond.sort(reverse=True)
        faults.append(f"{len(beyond)} logic cells beyond {args.reach:g} um of a cluster, "
                      f"worst {beyond[0][1]} at {beyond[0][0]:.1f} um")

    spares = sum(len(members) for members in clusters.values())
    share = spares / len(logic) if logic else 0.0
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"spare share {share:.2%} is outside {args.share[0]:.1%} to {args.share[1]:.1%}")

    # area and utilization
    spare_area = sum(macros[member.master].width * macros[member.master].height
                     for members in clusters.values() for member in members)
    logic_area = sum(macros[component.master].width * macros[component.master].height for component in logic)
    row_area = sum(row.count * row.step for row in layout.rows) * row_height(layout) / dbu / dbu
    before = (logic_area + tap_area) / row_area
    after = (logic_area + tap_area + spare_area) / row_area

    print(f"spare_report: {layout.design}, {len(clusters)} clusters, {spares} spares, "
          f"{share:.2%} of {len(logic)} logic cells")
    counts = collections.Counter(member.master for members in clusters.values() for member in members)
    for master, count in sorted(counts.items()):
        print(f"  {master:24s} {count:5d}")
    print(f"  reach: worst {worst:.1f} um, {len(beyond)} cells beyond {args.reach:g} um")
    print(f"  spare area {spare_area:.2f} um2, utilization {before:.2%} before and {after:.2%} after "
          f"(cells but fill, taps included, over the rows)")
    for name, ranked in near:
        print(f"  nearest clusters to {name}: "
              + ", ".join(f"c{number:02d} at {distance:.1f} um" for distance, number in ranked))
    for corner, *paths in args.liberty:
        leakage = read_leakage(paths, set(counts))
        missing = sorted(set(counts) - set(leakage))
        if missing:
            faults.append(f"no leakage at {corner} for {', '.join(missing)}")
            continue
        total = sum(leakage[master] * count for master, count in counts.items())
        print(f"  leakage at {corner}: {total * 1e9:.2f} nW for all spares, "
              f"{total / len(clusters) * 1e9:.3f} nW a cluster (Liberty, tied state)")

    with open(args.list, "w") as handle:
        handle.write(f"# Generated by {args.generator} from {args.def_file}\n")
        handle.write("# instance cell x_um y_um orientation\n")
        for number in sorted(clusters):
            for member in sorted(clusters[number], key=lambda member: member.name):
                handle.write(f"{member.name} {member.master} {member.x / dbu:.3f} {member.y / dbu:.3f} "
                             f"{member.orient}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS spare clusters complete, within reach and share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
