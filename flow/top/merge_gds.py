#!/usr/bin/env python3
# ------------------------------------------------------------------------
# merge_gds.py    GDS of the routed top with its macros' layouts
# ------------------------------------------------------------------------
"""Streams the top's routed DEF to GDS and merges the cells' and the tile's layouts into it."""

import argparse
import os
import sys

import klayout.db as db


def same_shapes(first, second):
    """Whether two flat cells of different layouts hold the same shapes."""
    def shapes(cell):
        layout = cell.layout()
        found = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                found.add((info.layer, info.datatype, str(shape.dpolygon if shape.is_box() or shape.is_polygon() or shape.is_path() else shape)))
        return found
    return shapes(first) == shapes(second)


def copy_cell(source, target, names):
    """Copy a cell's shapes and instances, its children mapped by name."""
    target.copy_shapes(source)
    layout = target.layout()
    for instance in source.each_inst():
        child = source.layout().cell(instance.cell_index)
        array = instance.dcell_inst.dup()
        array.cell_index = layout.cell(names[child.name]).cell_index()
        target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--macro-gds", nargs="*", default=[], help="layouts of hardened blocks, one top cell each")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros without a layout, left empty")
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

    # cells from LEF are emptied, so that their own layouts fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # ------------------------------------------------------------------------
    # Hardened blocks
    # ------------------------------------------------------------------------

    # A block keeps its own cell names. A via of the top that shares a name
    # with one of the block's but differs from it is renamed on the top's
    # side, so that the block's layout stays as it was signed off.
    kit_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())

    for path in args.macro_gds:
        macro = db.Layout()
        macro.read(path)
        roots = list(macro.top_cells())
        if len(roots) != 1:
            sys.exit(f"merge_gds: {path} has {len(roots)} top cells")
        root = roots[0]
        if layout.cell(root.name) is None:
            sys.exit(f"merge_gds: the DEF places no {root.name}")
        names = {}
        copies = []
        for index in list(root.called_cells()) + [root.cell_index()]:
            cell = macro.cell(index)
            names[cell.name] = cell.name
            existing = layout.cell(cell.name)
            if cell.name in kit_cells:
                # filled from the kit below
                if existing is None:
                    layout.create_cell(cell.name)
                continue
            if cell.name != root.name and existing is not None:
                if same_shapes(existing, cell):
                    continue
                renamed = layout.unique_cell_name(f"{args.top}_{existing.name}")
                print(f"merge_gds: the top's {existing.name} differs from {root.name}'s, renamed {renamed}")
                existing.name = renamed
                existing = None
            if existing is None:
                existing = layout.create_cell(cell.name)
            copies.append((cell, existing))
        # every cell exists by now, so each parent finds its children
        for cell, target in copies:
            copy_cell(cell, target, names)
        print(f"merge_gds: {root.name} from {path}, {len(names) - 1} cells under it")

    # ------------------------------------------------------------------------
    # Standard cells
    # ------------------------------------------------------------------------

    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or not target.is_empty():
                continue
            if cell.child_cells():
                sys.exit(f"merge_gds: {cell.name} in {path} is not flat")
            target.copy_shapes(cell)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    boxes = 0
    for cell in merged.each_cell():
        if cell.name in args.black_box:
            boxes += 1
            if not cell.is_empty():
                print(f"merge_gds: black box {cell.name} holds shapes")
                errors += 1
        elif cell.is_empty():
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
    print(f"merge_gds: {args.out}, {merged.cells()} cells, {vias} via cells, {boxes} black boxes")


if __name__ == "__main__":
    main()
