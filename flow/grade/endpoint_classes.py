#!/usr/bin/env python3
# ------------------------------------------------------------------------
# endpoint_classes.py    Failing endpoints of a layout sorted by class
# ------------------------------------------------------------------------
"""Sort the endpoints that flow/grade/endpoints.tcl wrote by path class.

Each endpoint falls in the first class whose rule matches its startpoint or
endpoint: scan ports, stream ports, fabric ports, ring ports, the SRAM read
buses, crossings between the top and a tile (a tile pin at one end), the
ring and core crossings inside the top, and what is left at each level. The
table gives, per check and class, the endpoints, the worst slack and the
total. A line that is not a table row stops the script.
"""

import argparse
import re
import sys

CLASSES = [
    ("scan", r"^scan_(in|out|en)\b"),
    ("stream ports", r"^(s_axis|m_axis)_"),
    ("fabric ports", r"^fabric_"),
    ("ring ports", r"^ring_(in|out)_"),
    ("SRAM read buses", r"u_ram\.u_macro|^expect_slice|/expect_slice"),
    ("top-tile crossings", r"\.u_tile/"),
    ("tile ports", r"^(rst|select|stim_|reg_|drain_|busy|frame_)"),
]
COLUMNS = ["check", "slack_ps", "startpoint", "endpoint", "launch", "capture"]


def classify(start, end, launch, capture):
    """The class of one endpoint."""
    for name, pattern in CLASSES:
        if re.search(pattern, start) or re.search(pattern, end):
            return name
    if launch != capture:
        return "clock crossings"
    return "internal"


def read(path):
    """Rows of a table that endpoints.tcl wrote."""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"endpoint_classes: {path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[0] not in ("setup", "hold"):
                sys.exit(f"endpoint_classes: {path}:{number}: not an endpoint row: {line.strip()}")
            try:
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"endpoint_classes: {path}:{number}: slack is not a number: {fields[1]}")
            rows.append((fields[0], slack, *fields[2:]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = read(args.table)
    summary = {}
    for check, slack, start, end, launch, capture in rows:
        key = (check, classify(start, end, launch, capture))
        count, worst, total = summary.get(key, (0, slack, 0.0))
        summary[key] = (count + 1, min(worst, slack), total + min(slack, 0.0))

    if args.title:
        print(args.title)
    print(f"{'Check':<7}{'Class':<22}{'Endpoints':>10}{'Worst ps':>10}{'Total ps':>10}")
    for (check, name), (count, worst, total) in sorted(summary.items(), key=lambda item: item[1][1]):
        print(f"{check:<7}{name:<22}{count:>10}{worst:>10.1f}{total:>10.1f}")
    print(f"{len(rows)} endpoints below the bound")


if __name__ == "__main__":
    main()
