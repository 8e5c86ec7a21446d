#!/usr/bin/env python3
# ------------------------------------------------------------------------
# plan.py    Spare cluster sites from the routed layout
# ------------------------------------------------------------------------

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_layout import box, kind_of, placed_shapes, read_def, read_lef, row_height  # noqa: E402
from spare_set import cluster_cells  # noqa: E402

# M2 signal tracks in one row of the kit, the least of them that a spare
# leaves free above it for the tie net, and the spacing kept from released
# wires on M1 and M2 in database units
M2_TRACKS = 6
M2_FREE = 2
SPACING = 18

# Cells with M2 shapes of their own keep every released M2 wire off their
# row and this far from their ends, in database units: the end-of-line
# rules of M2 reach past the plain spacing, and the router cannot mend a
# fault against a held wire.
CLEARANCE = 100

# The AOI21 and OAI21 have an input pin too small for a way in beside a
# released M2 wire (A2, inside A1 and B), so they keep clear of them too.
NESTED = ("AOI21", "OAI21")

# The top's flow pads its delay cells by a site on either side, and its
# placement check holds every other cell out of the padding.
PADDED = "HB"

# bin of the wire index in database units
BIN = 1000


# ------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------

class Sites:
    """Free (fill or empty) sites of every row, by row height and site."""

    def __init__(self, layout, macros, halo_um, wires, special):
        self.step = layout.rows[0].step
        self.height = row_height(layout)
        self.first = min(row.y for row in layout.rows)
        self.dbu = layout.dbu
        columns = (layout.die[2] - layout.die[0]) // self.step + 1
        self.free = {}
        self.orient = {}
        for row in layout.rows:
            line = self.free.setdefault(row.y, bytearray(columns))
            start = (row.x - layout.die[0]) // self.step
            line[start:start + row.count] = b"\x01" * row.count
            self.orient[row.y] = row.orient
        self.m2 = {y: bytearray(columns) for y in self.free}
        halo = int(round(halo_um * layout.dbu))
        for component in layout.components:
            kind = kind_of(component, macros)
            if kind == "fill":
                continue
            x0, y0, x1, y1 = box(component, macros, layout.dbu)
            if kind == "macro":
                x0, y0, x1, y1 = x0 - halo, y0 - halo, x1 + halo, y1 + halo
            elif component.master.startswith(PADDED):
                x0, x1 = x0 - self.step, x1 + self.step
            self.block(x0, y0, x1, y1)
        for x0, y0, x1, y1 in wires.get("M1", ()):
            self.block(x0 - SPACING, y0 - SPACING, x1 + SPACING, y1 + SPACING)
        self.supply = {}
        for x0, y0, x1, y1 in special.get("M2", ()):
            for column in range(x0 // BIN, x1 // BIN + 1):
                self.supply.setdefault(column, []).append((x0, y0, x1, y1))
        self.wires = {}
        for x0, y0, x1, y1 in wires.get("M2", ()):
            for column in range(x0 // BIN, x1 // BIN + 1):
                self.wires.setdefault((self.row_of((y0 + y1) // 2), column), []).append((x0, y0, x1, y1))
            line = self.m2.get(self.row_of((y0 + y1) // 2))
            if line is None:
                continue
            for site in range(max(0, x0 // self.step), min(len(line), (x1 + self.step - 1) // self.step)):
                if line[site] < 255:
                    line[site] += 1

    def clashes(self, x0, y, x1):
        """Whether a released M2 wire runs over a cell's box or within the
        clearance of its ends."""
        x0, x1 = x0 - CLEARANCE, x1 + CLEARANCE
        for row_y in (y - self.height, y, y + self.height):
            for column in range(x0 // BIN, x1 // BIN + 1):
                for wire in self.wires.get((row_y, column), ()):
                    if wire[0] < x1 and wire[2] > x0 and wire[1] < y + self.height and wire[3] > y:
                        return True
        return False

    def on_supply(self, x0, y, x1):
        """Whether a cell's box meets a supply shape on M2 other than a rail,
        which the legalizer bars for cells with M2 shapes of their own."""
        x0, x1 = x0 - SPACING, x1 + SPACING
        for column in range(x0 // BIN, x1 // BIN + 1):
            for shape in self.supply.get(column, ()):
                if shape[0] < x1 and shape[2] > x0 and shape[1] < y + self.height + SPACING and shape[3] > y - SPACING:
                    return True
        return False

    def row_of(self, y):
        return self.first + (y - self.first) // self.height * self.height

    def block(self, x0, y0, x1, y1):
        for y in range(self.row_of(y0), y1, self.height):
            line = self.free.get(y)
            if line is None or y + self.height <= y0:
                continue
            first = max(0, x0 // self.step)
            last = min(len(line), (x1 + self.step - 1) // self.step)
            if last > first:
                line[first:last] = bytes(last - first)


# ------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------

def free_runs(line, low, high):
    """(first site, length) of each run of free sites in [low, high)"""
    runs = []
    site = max(0, low)
    high = min(high, len(line))
    while site < high:
        if line[site]:
            first = site
            while site < high and line[site]:
                site += 1
            runs.append((first, site - first))
        else:
            site += 1
    return runs


def pack_box(sites, y0, rows, low, high, cells, pads, max_m2, macros):
    """Cells into the free runs of a box of rows, widest first, each nearest
    the box's centre. Returns (row y, first site, suffix, master) or None."""
    centre = (low + high) / 2
    runs = []
    for line in range(rows):
        y = y0 + line * sites.height
        if y not in sites.free:
            return None
        runs.extend([y, first, length] for first, length in free_runs(sites.free[y], low, high))
    placed = []
    for suffix, master, width in cells:
        pad = pads.get(master, 0)
        best = None
        for run in runs:
            y, first, length = run
            if length < width + 2 * pad:
                continue
            m2 = sites.m2[y]
            for start in sorted(range(first + pad, first + length - pad - width + 1),
                                key=lambda site: abs(site + width / 2 - centre)):
                cost = abs(start + width / 2 - centre) + abs(y - (y0 + rows * sites.height / 2)) / sites.step
                if best is not None and cost >= best[0]:
                    break
                load = m2[start:start + width]
                if max(load) > M2_TRACKS - M2_FREE or sum(load) > max_m2 * width * M2_TRACKS:
                    continue
                shapes = placed_shapes(macros[master], start * sites.step, y, sites.orient[y], sites.dbu, ("M2",))
                x0, x1 = start * sites.step, (start + width) * sites.step
                if (shapes or master.startswith(NESTED)) and sites.clashes(x0, y, x1):
                    continue
                if shapes and sites.on_supply(x0, y, x1):
                    continue
                best = (cost, run, start)
                break
        if best is None:
            return None
        _, run, start = best
        y, first, length = run
        placed.append((y, start, suffix, master, width))
        runs.remove(run)
        if start - pad - first > 0:
            runs.append([y, first, start - pad - first])
        if first + length - start - width - pad > 0:
            runs.append([y, start + width + pad, first + length - start - width - pad])
    return placed


def find_cluster(sites, point, rows, span, cells, pads, max_m2, search_um, macros):
    """Nearest packed box to a grid point, by the distance of the cells'
    centre."""
    step, height = sites.step, sites.height
    reach_sites = int(search_um * sites.dbu) // step
    reach_rows = int(search_um * sites.dbu) // height
    point_site = point[0] // step
    point_row = sites.row_of(point[1] - rows * height // 2)
    candidates = []
    for row_shift in range(-reach_rows, reach_rows + 1):
        for site_shift in range(-reach_sites, reach_sites + 1, 2):
            distance = abs(row_shift) * height + abs(site_shift) * step
            candidates.append((distance, point_row + row_shift * height, point_site + site_shift))
    candidates.sort()
    for _, y0, centre in candidates:
        placed = pack_box(sites, y0, rows, centre - span // 2, centre + span // 2, cells, pads, max_m2, macros)
        if placed is not None:
            return placed
    return None


def claim(sites, placed, pads):
    for y, start, suffix, master, width in placed:
        pad = pads.get(master, 0)
        line = sites.free[y]
        line[start - pad:start + width + pad] = bytes(width + 2 * pad)


def grid_points(area, pitch, stagger, shift=0.0):
    """Points of a regular grid over the area, its first row shifted by a
    share of the pitch and every other row by a further share."""
    x0, y0, x1, y1 = area
    columns = max(1, round((x1 - x0) / pitch[0]))
    lines = max(1, round((y1 - y0) / pitch[1]))
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / lines
    points = []
    for line in range(lines):
        offset = shift + stagger * (line % 2)
        for column in range(columns):
            x = int(x0 + ((column + 0.5 + offset) % columns) * step_x)
            y = int(y0 + (line + 0.5) * step_y)
            points.append((x, y))
    return points


def main(argv=None):
    parser = argparse.ArgumentParser(description="Spare cluster sites of a routed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--grid", nargs=8, type=float, action="append", required=True,
                        metavar=("X0", "Y0", "X1", "Y1", "PITCH_X", "PITCH_Y", "SHIFT", "STAGGER"),
                        help="logic area in um with its grid: pitch in um, shift of the first row and of "
                             "every other row as shares of the x pitch; repeatable")
    parser.add_argument("--rows", type=int, default=4, help="rows of one cluster")
    parser.add_argument("--box-width", type=float, default=4.0, help="width of one cluster in um")
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out around macros in um")
    parser.add_argument("--search", type=float, default=12.0, help="farthest move from a grid point in um")
    parser.add_argument("--max-m2", type=float, default=0.35, help="largest share of M2 tracks taken over a cluster")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a logic cell in um")
    parser.add_argument("--tcl", required=True, help="plan for the placement script")
    args = parser.parse_args(argv)

    macros, widths, vias = read_lef(args.lef)
    layout = read_def(args.def_file, wire_layers=("M1", "M2"), lef_widths=widths, lef_vias=vias,
                      special_layers=("M2",))
    dbu = layout.dbu
    sites = Sites(layout, macros, args.halo, layout.wires, layout.special)
    cells = [(suffix, master, int(round(macros[master].width * dbu)) // sites.step)
             for suffix, master in cluster_cells()]
    cells.sort(key=lambda cell: -cell[2])
    pads = {master: 1 for _, master, _ in cells if master.startswith(PADDED)}
    span = int(round(args.box_width * dbu)) // sites.step

    clusters = []
    for grid in args.grid:
        area_dbu = [int(value * dbu) for value in grid[:4]]
        pitch = [int(value * dbu) for value in grid[4:6]]
        for point in grid_points(area_dbu, pitch, grid[7], grid[6]):
            placed = find_cluster(sites, point, args.rows, span, cells, pads, args.max_m2, args.search, macros)
            if placed is None:
                print(f"plan: no place near {point[0] / dbu:.1f} {point[1] / dbu:.1f} um")
                continue
            claim(sites, placed, pads)
            clusters.append((placed, point))

    # centre of each cluster's cells
    logic = []
    for component in layout.components:
        if kind_of(component, macros) == "logic":
            x0, y0, x1, y1 = box(component, macros, dbu)
            logic.append(((x0 + x1) / 2, (y0 + y1) / 2))
    logic = numpy.array(logic)
    centres = []
    for placed, point in clusters:
        x_low = min(layout.die[0] + start * sites.step for _, start, _, _, _ in placed)
        x_high = max(layout.die[0] + (start + width) * sites.step for _, start, _, _, width in placed)
        y_low = min(y for y, _, _, _, _ in placed)
        y_high = max(y for y, _, _, _, _ in placed) + sites.height
        centres.append(((x_low + x_high) / 2, (y_low + y_high) / 2))

    # cells, their places and the fill under them
    cells = []
    names = []
    for number, (placed, point) in enumerate(clusters):
        name = f"spare_c{number:02d}"
        names.append(name)
        for y, start, suffix, master, width in placed:
            x = layout.die[0] + start * sites.step
            cells.append((f"{name}_{suffix}", master, x, y, sites.orient[y], name))

    fill = []
    footprints = {}
    for cell in cells:
        footprints.setdefault(cell[3], []).append((cell[2], cell[2] + int(round(macros[cell[1]].width * dbu))))
    for component in layout.components:
        if kind_of(component, macros) != "fill" or component.y not in footprints:
            continue
        x0, _, x1, _ = box(component, macros, dbu)
        if any(x0 < high and x1 > low for low, high in footprints[component.y]):
            fill.append(component.name)

    # reach of every logic cell
    distance = numpy.abs(logic[:, None, 0] - numpy.array(centres)[None, :, 0]) + \
        numpy.abs(logic[:, None, 1] - numpy.array(centres)[None, :, 1])
    reach = distance.min(axis=1) / dbu
    worst = float(reach.max())
    far = int((reach > args.reach).sum())
    spares = len(cells)
    print(f"plan: {len(centres)} clusters, {spares} spares, {spares / len(logic):.2%} of {len(logic)} logic cells, "
          f"reach {worst:.1f} um, {far} cells beyond {args.reach:g} um, {len(fill)} fill cells give way")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/spares/plan.py from " + args.def_file + "\n\n")
        handle.write("set spare_clusters {\n")
        for name, (x, y) in zip(names, centres):
            handle.write(f"    {{{name} {int(x)} {int(y)}}}\n")
        handle.write("}\n\nset spare_cells {\n")
        for name, master, x, y, orient, cluster in cells:
            handle.write(f"    {{{name} {master} {x} {y} {orient} {cluster}}}\n")
        handle.write("}\n\nset spare_fill {\n")
        for name in fill:
            handle.write(f"    {{{name}}}\n")
        handle.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
