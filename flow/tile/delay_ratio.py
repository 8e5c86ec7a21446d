#!/usr/bin/env python3
# ------------------------------------------------------------------------
# delay_ratio.py    Cell delay ratio between two Liberty corners
# ------------------------------------------------------------------------
"""Prints the ratio of a cell's delay at one corner to another, from the kit's Liberty tables."""

import argparse
import gzip
import os
import re
import sys

KITS = {
    "BUFx2_ASAP7_75t_R": "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
    "INVx2_ASAP7_75t_R": "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
    "DFFHQNx1_ASAP7_75t_R": "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
}


def cell_text(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"delay_ratio: no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else None]


def tables(block):
    """Rise and fall delay tables of the cell's first arc, as rows of values."""
    found = []
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r"\s*\(\w+\)\s*\{(.*?)\}", block, re.S)
        values = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S).group(1)
        found.append([[float(value) for value in line.split(",")] for line in re.findall(r'"([^"]*)"', values)])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--cells", nargs="+", default=list(KITS))
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--typical", default="TT")
    args = parser.parse_args()

    lowest = None
    print(f"{'cell':24} {'edge':5} {'middle':>7} {'lowest':>7} {'highest':>7}")
    for cell in args.cells:
        typical = tables(cell_text(os.path.join(args.lib_dir, KITS[cell].format(corner=args.typical)), cell))
        fast = tables(cell_text(os.path.join(args.lib_dir, KITS[cell].format(corner=args.fast)), cell))
        for edge, slow_rows, fast_rows in zip(("rise", "fall"), typical, fast):
            ratios = [f / t for slow_row, fast_row in zip(slow_rows, fast_rows) for t, f in zip(slow_row, fast_row)]
            middle = fast_rows[len(fast_rows) // 2][len(fast_rows[0]) // 2] / slow_rows[len(slow_rows) // 2][len(slow_rows[0]) // 2]
            print(f"{cell:24} {edge:5} {middle:7.3f} {min(ratios):7.3f} {max(ratios):7.3f}")
            if cell.startswith("DFF"):
                lowest = min(ratios) if lowest is None else min(lowest, *ratios)
    if lowest is not None:
        print(f"flop clock-to-output, lowest {args.fast}/{args.typical} ratio {lowest:.3f}")


if __name__ == "__main__":
    main()
