#!/usr/bin/env python3
# ------------------------------------------------------------------------
# splice_wires.py    Routed nets and taps into the full DEF
# ------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from splice_def import connections, read_nets  # noqa: E402


def section(path, name):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((number for number, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END " + name))
    return lines[start:end + 1]


def split_entry(lines):
    """A net's lines before its wiring, and the wiring without the closing semicolon."""
    lines = list(lines)
    lines[-1] = lines[-1].rstrip()
    if lines[-1].endswith(";"):
        lines[-1] = lines[-1][:-1].rstrip()
    for number, line in enumerate(lines):
        if line.lstrip().startswith(("+ ROUTED", "+ FIXED", "+ COVER")):
            return lines[:number], lines[number:]
    return lines, []


def join_entry(header, wiring):
    lines = header + wiring
    return lines[:-1] + [lines[-1] + " ;"]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Takes the router's wires of the given nets into a DEF")
    parser.add_argument("--base", required=True, help="DEF with the final pins and every held wire")
    parser.add_argument("--routed", required=True, help="DEF of the held-wire session")
    parser.add_argument("--nets", required=True,
                        help="the session's list of changed nets: replace, add or keep, and the net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    modes = {"replace": set(), "add": set(), "keep": set()}
    with open(args.nets) as handle:
        for line in handle:
            if line.strip():
                mode, name = line.split()
                modes[mode].add(name.replace("\\", ""))
    nets, added = modes["replace"], modes["add"]

    # The session reads the vias from its DEF and makes none of its own.
    if section(args.base, "VIAS") != section(args.routed, "VIAS"):
        raise SystemExit("splice_wires: the routed DEF has other vias than the base")

    head, base, order, tail = read_nets(args.base)
    _, routed, _, _ = read_nets(args.routed)
    plain = {name.replace("\\", ""): name for name in routed}

    taken = []
    tapped = []
    for name in order:
        key = name.replace("\\", "")
        if key in nets:
            if key not in plain:
                raise SystemExit(f"splice_wires: {key} is not in the routed DEF")
            other = routed[plain[key]]
            if connections(other) != connections(base[name]):
                raise SystemExit(f"splice_wires: {key} has other pins in the routed DEF")
            header, _ = split_entry(base[name])
            _, wiring = split_entry(other)
            base[name] = join_entry(header, wiring)
            taken.append(key)
        if key in added:
            if key not in plain:
                raise SystemExit(f"splice_wires: {key} is not in the routed DEF")
            header, wiring = split_entry(base[name])
            pins, branch = split_entry(routed[plain[key]])
            if not branch:
                raise SystemExit(f"splice_wires: {key} has no new wire")
            known = set(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", " ".join(header)))
            for pin in re.findall(r"\(\s*(\S+\s+\S+)\s*\)", " ".join(pins)):
                if pin not in known and not pin.startswith("PIN "):
                    raise SystemExit(f"splice_wires: {key} has pin {pin} in the routed DEF alone")
            if wiring:
                branch = [branch[0].replace("+ ROUTED", "NEW", 1)] + branch[1:]
            base[name] = join_entry(header, wiring + branch)
            tapped.append(key)
    missing = (nets - set(taken)) | (added - set(tapped))
    if missing:
        raise SystemExit(f"splice_wires: not in the base DEF: {', '.join(sorted(missing))}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(head + [line for name in order for line in base[name]] + tail))
    print(f"splice_wires: {len(taken)} nets take the routed wires, {len(tapped)} add a branch to theirs, "
          f"{len(modes['keep'])} keep theirs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
