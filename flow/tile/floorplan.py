#!/usr/bin/env python3
# ------------------------------------------------------------------------
# floorplan.py    Tile outline and pin placement from synthesis
# ------------------------------------------------------------------------
"""Tile outline and pin sides from the synthesized netlist."""

import argparse
import math
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MACRO = re.compile(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for match in MACRO.finditer(text):
            size = SIZE.search(match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def count_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    counts = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell not in KEYWORDS:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def snap(value, step):
    return round(round(value / step) * step, 6)


def outline(area, utilization, aspect, margin, site_width, row_height):
    """Die width and height: a die of the aspect whose core holds area at utilization."""
    core = area / utilization
    # (aspect * h - 2m) (h - 2m) = core, solved for the die height h
    a = aspect
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - core
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    height = snap(height, row_height)
    width = snap(aspect * height, site_width)
    return width, height


def pin_script(width, stim_share, layers):
    """OpenROAD commands that find the ports and constrain them to their edges."""
    ver_layer, hor_layer = layers
    corner = 1.0
    centre = width / 2
    stim_end = stim_share * width
    lines = [
        "# ------------------------------------------------------------------------",
        "# pins.tcl    Tile pin sides, written by flow/tile/floorplan.py",
        "# ------------------------------------------------------------------------",
        "",
        "set south_pins  [get_ports frame_*]",
        "set expect_pins [get_ports expect_slice*]",
        "set stim_pins   [get_ports {stim_* select}]",
        "set clock_pins  [get_ports clk]",
        "set other_pins  {}",
        "foreach port [get_ports *] {",
        "    if {[lsearch -exact [concat $south_pins $expect_pins $stim_pins $clock_pins] $port] < 0} {",
        "        lappend other_pins $port",
        "    }",
        "}",
        "",
        "# frame data on the south edge",
        f"set_io_pin_constraint -pin_names $south_pins  -region bottom:{corner:.3f}-{width - corner:.3f}",
        "",
        "# north edge: the SRAM's read bus in the west half, stimulus at the centre",
        f"set_io_pin_constraint -pin_names $expect_pins -region top:{corner:.3f}-{centre - corner:.3f}",
        f"set_io_pin_constraint -pin_names $clock_pins  -region top:{centre - 0.5:.3f}-{centre + 0.5:.3f}",
        f"set_io_pin_constraint -pin_names $stim_pins   -region top:{centre + corner:.3f}-{stim_end:.3f}",
        f"set_io_pin_constraint -pin_names $other_pins  -region top:{stim_end + corner:.3f}-{width - corner:.3f}",
        "",
        f"place_pins -hor_layers {hor_layer} -ver_layers {ver_layer} -corner_avoidance {corner}",
        "",
    ]
    return "\n".join(lines)


def released_pins(def_path):
    """OpenROAD commands that put every signal pin where a released DEF has it."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    lines = [
        "# ------------------------------------------------------------------------",
        "# pins.tcl    Tile pins as released, written by flow/tile/floorplan.py",
        "# ------------------------------------------------------------------------",
        "",
        f"# from {def_path}",
    ]
    count = 0
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+ NET", entry)
        if not head or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place or place.group(3) != "N":
            sys.exit(f"floorplan: pin {head.group(1)} of {def_path} has no shape and placement in N")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        lines.append(f"place_pin -pin_name {{{head.group(1)}}} -layer {layer}"
                     f" -location {{{(x + (x0 + x1) / 2) / units:.3f} {(y + (y0 + y1) / 2) / units:.3f}}}"
                     f" -pin_size {{{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}}}")
        count += 1
    if count == 0:
        sys.exit(f"floorplan: no signal pin in {def_path}")
    return "\n".join(lines + [""])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=1.08, help="core to die, um")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--plain-flop", default=r"DFFHQNx(\d+)_(\S+)")
    parser.add_argument("--scan-flop", default=r"SDFHx\1_\2")
    parser.add_argument("--stim-end", type=float, default=0.66,
                        help="share of the width at which the stimulus pins end")
    parser.add_argument("--pin-layers", nargs=2, default=("M5", "M4"), help="vertical, horizontal")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a given outline in um, in place of the one that the area gives")
    parser.add_argument("--pins-from", metavar="DEF",
                        help="a released DEF whose pins are kept, in place of the pins' edges")
    parser.add_argument("--outline-tcl", required=True)
    parser.add_argument("--pins-tcl", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = count_cells(args.netlist)
    if not counts:
        sys.exit(f"floorplan: no cell instances in {args.netlist}")

    missing = sorted(cell for cell in counts if cell not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")

    plain = re.compile(args.plain_flop)
    area = 0.0
    growth = 0.0
    flops = 0
    for cell, count in counts.items():
        width, height = sizes[cell]
        area += count * width * height
        if plain.fullmatch(cell):
            twin = plain.sub(args.scan_flop, cell)
            if twin not in sizes:
                sys.exit(f"floorplan: {cell} has no scan twin {twin}")
            twin_width, twin_height = sizes[twin]
            growth += count * (twin_width * twin_height - width * height)
            flops += count

    if args.site not in sizes:
        sys.exit(f"floorplan: no LEF size for site {args.site}")
    site_width, row_height = sizes[args.site]
    if args.die:
        die_width, die_height = args.die
        if abs(die_width / site_width - round(die_width / site_width)) > 1e-6 or \
                abs(die_height / row_height - round(die_height / row_height)) > 1e-6:
            sys.exit(f"floorplan: a die of {die_width} x {die_height} um is not on the site grid")
    else:
        die_width, die_height = outline(area + growth, args.utilization, args.aspect,
                                        args.margin, site_width, row_height)
    core = (args.margin, args.margin, die_width - args.margin, die_height - args.margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    with open(args.outline_tcl, "w") as handle:
        handle.write("\n".join([
            "# ------------------------------------------------------------------------",
            "# outline.tcl    Tile outline, written by flow/tile/floorplan.py",
            "# ------------------------------------------------------------------------",
            "",
            f"# cells {area:.1f} um2, scan growth {growth:.1f} um2 over {flops} flops,"
            f" {100 * (area + growth) / core_area:.1f}% of the core",
            f"set cell_area        {area:.3f}",
            f"set scan_growth      {growth:.3f}",
            f"set target_util      {args.utilization}",
            f"set die_area         {{0 0 {die_width:.3f} {die_height:.3f}}}",
            f"set core_area        {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
            "",
        ]))

    with open(args.pins_tcl, "w") as handle:
        handle.write(released_pins(args.pins_from) if args.pins_from else
                     pin_script(die_width, args.stim_end, args.pin_layers))

    print(f"floorplan: {sum(counts.values())} cells, {flops} flops, {area:.1f} + {growth:.1f} um2,"
          f" die {die_width:.3f} x {die_height:.3f} um, core {core_area:.1f} um2,"
          f" utilization {100 * (area + growth) / core_area:.1f}%")


if __name__ == "__main__":
    main()
