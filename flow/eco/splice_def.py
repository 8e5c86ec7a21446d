#!/usr/bin/env python3
# ------------------------------------------------------------------------
# splice_def.py    Released wires back into the ECO's DEF
# ------------------------------------------------------------------------

import argparse
import sys

# The detailed router writes every net again, and drops patches and pin
# stubs of nets that it did not route. Every net that the ECO did not touch
# therefore takes its wiring from the released DEF, and the layout is
# checked for DRC once it is read back.


def read_nets(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END NETS"))
    nets = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            nets[name] = [line]
            order.append(name)
        elif name is not None:
            nets[name].append(line)
    return lines[:start + 1], nets, order, lines[end:]


def connections(text):
    """The net's pins and properties, without its wiring."""
    joined = " ".join(line.strip() for line in text)
    for marker in (" + ROUTED ", " + FIXED ", " + COVER "):
        if marker in joined:
            joined = joined[:joined.index(marker)]
    return joined.rstrip(" ;")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Keep the released wires of untouched nets")
    parser.add_argument("--released", required=True, help="routed DEF of the release")
    parser.add_argument("--eco", required=True, help="DEF after the ECO's detailed route")
    parser.add_argument("--touched", required=True, help="file with one touched net a line")
    parser.add_argument("--drc", nargs="*", default=[],
                        help="DRC reports of earlier splices, whose nets take the ECO's wires too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.touched) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}

    # A released stub or patch can meet a new wire that the router laid
    # where it had dropped them. The router's version of such a neighbour
    # is clean against the new wires, so it is taken too.
    for report in args.drc:
        with open(report) as handle:
            for line in handle:
                if line.strip().startswith("srcs:"):
                    touched.update(word[4:].replace("\\", "") for word in line.split() if word.startswith("net:"))
    _, released, _, _ = read_nets(args.released)
    head, eco, order, tail = read_nets(args.eco)

    kept = 0
    rerouted = []
    for name in order:
        plain = name.replace("\\", "")
        if plain in touched or name not in released:
            rerouted.append(plain)
            continue
        if connections(released[name]) != connections(eco[name]):
            raise SystemExit(f"splice_def: {plain} changed its pins but is not among the touched nets")
        eco[name] = released[name]
        kept += 1
    for name in released:
        if name not in eco and name.replace("\\", "") not in touched:
            raise SystemExit(f"splice_def: {name} is gone but was not touched")

    with open(args.out, "w") as handle:
        handle.write("\n".join(head + [line for name in order for line in eco[name]] + tail))
    print(f"splice_def: {kept} nets keep their released wires, {len(rerouted)} take the ECO's "
          f"({', '.join(sorted(rerouted))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
