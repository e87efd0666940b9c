#!/usr/bin/env python3
"""Fails if a GDS holds any shape on a metal or via above M7.

The stack ends at M7, so M8, M9, V7 and V8 (GDS layers 80, 90, 75 and 85 in
the kit's map) must be empty in the block and in every cell below it.
"""

import argparse
import sys

import klayout.db as db

FORBIDDEN = {"V7": 75, "M8": 80, "V8": 85, "M9": 90}


def forbidden_shapes(path):
    layout = db.Layout()
    layout.read(path)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in FORBIDDEN.items():
            if info.layer != number:
                continue
            count = 0
            for cell in layout.each_cell():
                count += cell.shapes(index).size()
            if count:
                found[f"{name} ({info.layer}/{info.datatype})"] = count
    return layout, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()
    layout, found = forbidden_shapes(args.gds)
    if layout.top_cell() is None:
        sys.exit(f"check_gds_layers: {args.gds} has no single top cell")
    for layer, count in sorted(found.items()):
        print(f"check_gds_layers: {count} shapes on {layer}")
    if found:
        sys.exit(f"check_gds_layers: FAIL, {args.gds} has shapes above M7")
    print(f"check_gds_layers: PASS, nothing on {', '.join(FORBIDDEN)} in {args.gds}")


if __name__ == "__main__":
    main()
