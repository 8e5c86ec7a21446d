#!/usr/bin/env python3
# ------------------------------------------------------------------------
# merge_gds.py    GDS of a routed DEF with the kit's cells
# ------------------------------------------------------------------------
"""Streams a routed DEF to GDS with KLayout and merges the cell layouts into it."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The platform's .lyt names its LEFs relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with a warning only. The
    # LEFs are given here by absolute path instead.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # cells from LEF are emptied, so that the kit's layouts fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is not placed")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if not vias:
        print("merge_gds: no via cells, so the LEFs were not read")
        errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} faults, no GDS written")

    merged.write(args.out)
    print(f"merge_gds: {args.out}, {merged.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
