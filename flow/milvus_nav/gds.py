#!/usr/bin/env python3
# =============================================================================
# gds.py
# Stream-out of milvus_nav with the slice and cell layouts
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with cell and block GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block-gds", action="append", default=[])
    parser.add_argument("--cell-gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A block that is missing must stop the stream-out, not leave a hole.
    for path in [args.def_file, args.tech, *args.lef, *args.block_gds, *args.cell_gds]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # LEF paths are given in full, since the technology's own are relative to
    # the DEF's folder and a DEF read from elsewhere would lose its vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the LEF are emptied and filled again from the GDS files. Vias
    # made by the DEF reader keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # The block's GDS holds its own copies of the kit cells. The kit's GDS is
    # read after it and replaces them, so that no shape is doubled.
    for path in args.block_gds:
        layout.read(path)
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.cell_gds:
        layout.read(path, replace)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty_allowed = 0
    for cell in output.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            empty_allowed += 1
        else:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
    for cell in output.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")

    output.write(args.out)
    print(f"gds: {args.out} written, {output.cells()} cells, "
          f"{empty_allowed} empty by design ({args.allow_empty or 'none'})")


if __name__ == "__main__":
    main()
