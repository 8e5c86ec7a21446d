#!/usr/bin/env python3
# ------------------------------------------------------------------------
# compare_base.py    Cells, nets and shapes against the spare base
# ------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict


def sections(path, names):
    found = {name: [] for name in names}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in found and current is None and len(words) >= 2:
                current = words[0]
                continue
            if current and line.startswith("END " + current):
                current = None
                continue
            if current:
                found[current].append(line.rstrip("\n"))
    return found


def entries(lines):
    """Statements of a DEF section, one per item, joined on one line."""
    items = {}
    name = None
    for line in lines:
        if line.startswith("    - ") or line.startswith("- "):
            name = line.split()[1].replace("\\", "")
            items[name] = [line.strip()]
        elif name is not None:
            items[name].append(line.strip())
    return {name: " ".join(text) for name, text in items.items()}


def via_layers(lef_files, def_vias):
    layers = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
            layers[found.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", found.group(0), re.M)))
    for name, text in entries(def_vias).items():
        named = re.findall(r"\+ RECT\s+(\S+)", text) + re.findall(r"\+ POLYGON\s+(\S+)", text)
        found = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if found:
            named += list(found.groups())
        layers[name] = sorted(set(named))
    return layers


def shapes(text, vias):
    """Layer and a text form of every wire, patch and via of a net's wiring."""
    found = []
    for marker in (" + ROUTED ", " + FIXED ", " + COVER ", " + SHIELD "):
        text = text.replace(marker, " + WIRE ")
    start = text.find(" + WIRE ")
    if start < 0:
        return found
    for path in re.split(r"\s+(?:\+ WIRE|NEW)\s+", text[start:].rstrip(" ;")):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer, index = words[0], 1
        width = ""
        if index < len(words) and words[index].isdigit():
            width, index = words[index], index + 1
        point = None
        jump = True
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else values[0]
                y = point[1] if values[1] == "*" else values[1]
                if not jump:
                    ends = sorted([f"{point[0]} {point[1]}", f"{x} {y}"])
                    found.append((layer, f"wire {layer} {width} {ends[0]} {ends[1]} {' '.join(values[2:])}"))
                point, jump, index = (x, y), False, close + 1
            elif word == "RECT":
                close = words.index(")", index)
                found.append((layer, f"patch {layer} {point[0]} {point[1]} {' '.join(words[index + 2:close])}"))
                index = close + 1
            elif word == "VIRTUAL":
                jump, index = True, index + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "+":
                index += 3 if index + 1 < len(words) and words[index + 1] == "SHAPE" else 2
            elif word == "TAPER":
                index += 1
            else:
                for via_layer in vias.get(word, [word]):
                    found.append((via_layer, f"via {word} {point[0]} {point[1]}"))
                metals = [name for name in vias.get(word, []) if name.startswith("M") and name != layer]
                if metals:
                    layer = metals[0]
                index += 1
    return found


def level(layer):
    """Metal n at n, the vias above it at n + 0.5, and the pad layer on top."""
    if layer == "Pad":
        return 10
    found = re.match(r"^[MV](\d+)$", layer)
    return int(found.group(1)) + (0.5 if layer.startswith("V") else 0) if found else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compares a layout with the spare base")
    parser.add_argument("--base", required=True, help="DEF of the spare base")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the vias")
    parser.add_argument("--changed", required=True, help="file of the changed nets, kind and net a line")
    parser.add_argument("--top-layer", required=True, help="highest layer the change was routed on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    names = ["COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS"]
    base = sections(args.base, names)
    final = sections(args.final, names)
    failures = []

    # cells, places and pins
    if entries(base["COMPONENTS"]) != entries(final["COMPONENTS"]):
        before, after = entries(base["COMPONENTS"]), entries(final["COMPONENTS"])
        odd = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        failures.append(f"{len(odd)} components differ ({', '.join(odd[:5])})")
    if entries(base["PINS"]) != entries(final["PINS"]):
        failures.append("the pins differ")
    if base["SPECIALNETS"] != final["SPECIALNETS"]:
        failures.append("the special nets differ")

    # nets
    with open(args.changed) as handle:
        changed = {line.split()[-1].replace("\\", "") for line in handle
                   if line.strip() and not line.startswith("#") and line.split()[0] in ("losing", "new", "redrawn")}
    with open(args.changed) as handle:
        changed |= {line.split()[2].replace("\\", "") for line in handle if line.startswith("gaining ")}
    before, after = entries(base["NETS"]), entries(final["NETS"])
    odd = sorted(name for name in set(before) | set(after)
                 if before.get(name) != after.get(name) and name not in changed)
    if odd:
        failures.append(f"{len(odd)} unchanged nets differ ({', '.join(odd[:5])})")

    # shapes by layer
    vias = via_layers(args.lef, base["VIAS"])
    added = defaultdict(Counter)
    removed = defaultdict(Counter)
    for name in sorted(changed):
        old = Counter(shapes(before.get(name, ""), vias))
        new = Counter(shapes(after.get(name, ""), vias))
        for (layer, shape), count in (new - old).items():
            added[layer][name] += count
        for (layer, shape), count in (old - new).items():
            removed[layer][name] += count

    top = level(args.top_layer)
    layers = sorted(set(added) | set(removed) | {f"M{number}" for number in range(1, 10)}
                    | {f"V{number}" for number in range(1, 10)} | {"Pad"}, key=level)
    lines = ["# generated by flow/eco2/compare_base.py: shapes of the changed nets against the spare base",
             f"# routed up to {args.top_layer}; layer, shapes added, shapes removed, nets",
             f"{'layer':6s} {'added':>6s} {'removed':>8s}  nets"]
    touched = []
    for layer in layers:
        plus, minus = sum(added[layer].values()), sum(removed[layer].values())
        nets = sorted(set(added[layer]) | set(removed[layer]))
        lines.append(f"{layer:6s} {plus:6d} {minus:8d}  {' '.join(nets[:6])}{' ...' if len(nets) > 6 else ''}")
        if plus or minus:
            touched.append(layer)
        if plus and level(layer) > top:
            failures.append(f"{plus} shapes added on {layer}, above {args.top_layer}")
    held = [layer for layer in layers if layer not in touched]
    lines.append(f"touched {' '.join(touched)}")
    lines.append(f"held    {' '.join(held)}")
    lines.append(f"cells and places as the base: {'no' if any('components' in text for text in failures) else 'yes'}")
    lines.append(f"unchanged nets as the base: {'no' if odd else 'yes'} ({len(before) - len(changed & set(before))} nets)")
    lines.extend(f"FAIL {text}" for text in failures)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
