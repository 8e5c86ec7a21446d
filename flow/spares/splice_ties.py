#!/usr/bin/env python3
# ------------------------------------------------------------------------
# splice_ties.py    Routed tie nets into the placed spare DEF
# ------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))

from splice_def import connections, read_nets  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tie nets' wiring into the spare DEF, every other net as released")
    parser.add_argument("--start", required=True, help="routed DEF of the release")
    parser.add_argument("--placed", required=True, help="DEF with the spares placed and their tie nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the held-wire route")
    parser.add_argument("--prefix", default="spare_", help="start of every new net's name")
    parser.add_argument("--nets", required=True, help="file that gets the routed nets, one a line")
    parser.add_argument("--out", help="spliced DEF; without it the placed DEF is only checked")
    args = parser.parse_args(argv)

    _, start, _, _ = read_nets(args.start)
    head, placed, order, tail = read_nets(args.placed)
    _, routed, _, _ = read_nets(args.routed)

    # Every released net must come through with its pins and its wiring
    # exactly as released, and every new net must be a spare's.
    kept = 0
    new = []
    for name in order:
        if name in start:
            if connections(placed[name]) != connections(start[name]):
                raise SystemExit(f"splice_ties: {name} changed its pins")
            if placed[name] != start[name]:
                raise SystemExit(f"splice_ties: {name} changed its wiring before the route")
            kept += 1
            continue
        if not name.startswith(args.prefix):
            raise SystemExit(f"splice_ties: new net {name} is no spare's")
        if name not in routed or connections(routed[name]) != connections(placed[name]):
            raise SystemExit(f"splice_ties: {name} is not in the route with the same pins")
        if not any("+ ROUTED" in line for line in routed[name]):
            raise SystemExit(f"splice_ties: {name} has no wiring")
        placed[name] = routed[name]
        new.append(name)
    missing = sorted(set(start) - set(order))
    if missing:
        raise SystemExit(f"splice_ties: released nets are gone: {', '.join(missing[:5])}")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(head + [line for name in order for line in placed[name]] + tail))
    # wire lengths in database units by layer; vias and patches aside
    layers = collections.Counter()
    for name in new:
        for line in placed[name]:
            wire = re.search(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)", line)
            if wire:
                layer, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                layers[layer] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    with open(args.nets, "w") as handle:
        handle.write("".join(name + "\n" for name in new))
    print(f"splice_ties: {kept} released nets as released, {len(new)} tie nets routed with "
          f"{', '.join(f'{length / 1000:.1f} um on {layer}' for layer, length in sorted(layers.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
