#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout, taking each cell's layout from the kit's GDS files.

A cell that no GDS file holds is left as an empty cell. That is allowed only
for names that match --allow-empty (the register files, which have no
layout); any other such cell stops the run.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative paths from the DEF's folder, and silently
    # drops the vias of a technology LEF that it cannot find.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    # Cells come from the GDS files alone, never from LEF shapes.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"def_to_gds: {args.def_file} gives no single top cell")

    # cells without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in sorted(empty):
        state = "refused" if name in refused else "allowed"
        print(f"def_to_gds: {name} has no layout ({state}, left as an empty cell)")
    if refused:
        sys.exit(f"def_to_gds: {len(refused)} cells have no layout")

    layout.write(args.out)
    print(f"def_to_gds: wrote {args.out} with top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
