#!/usr/bin/env python3
"""GDS merge of the routed layout with the cell layouts"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF through the platform's layer map, with the LEFs given here rather than the
    # technology's own relative paths, so that vias are kept wherever the DEF lies
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Read the cell libraries into a layout of their own
    library = db.Layout()
    for path in args.gds:
        library.read(path)
        print(f"gds: read {path}")
    library_cells = {library.cell(index).name: library.cell(index) for index in range(library.cells())}

    # Replace each placed master's abstract with its layout, keeping the cells as instances
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    missing = []
    empty = []
    replaced = 0
    for name in sorted(placed):
        cell = layout.cell(name)
        if name in library_cells:
            cell.clear()
            cell.copy_tree(library_cells[name])
            replaced += 1
        elif allow_empty and allow_empty.fullmatch(name):
            empty.append(name)
        elif cell.child_cells() == 0 and not cell.is_empty() and name.startswith("VIA"):
            continue
        else:
            missing.append(name)
    print(f"gds: {replaced} cells taken from the libraries, {len(empty)} left as abstracts: {' '.join(empty)}")
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing)}")

    # Write the top and everything under it
    layout.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
