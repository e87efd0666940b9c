#!/usr/bin/env python3
"""Writes the signal pin shapes of a routed DEF as a table, one pin a line.

Each line holds the pin's name, its layer and its rectangle in microns from
the die's lower-left corner. The 2.0 floorplan places its pins from the
table of the 1.2 DEF, so that the chip takes either grade in one place.
"""

import argparse
import re
import sys

HEADER = "# Signal pins of {source}, written by scripts/pin_table.py; do not edit\n"


def rotate(rect, orient):
    """A port rectangle relative to its pin's place, turned by the DEF orientation."""
    x1, y1, x2, y2 = rect
    if orient in ("N", "FN"):
        box = (x1, y1, x2, y2) if orient == "N" else (-x2, y1, -x1, y2)
    elif orient in ("S", "FS"):
        box = (-x2, -y2, -x1, -y1) if orient == "S" else (x1, -y2, x2, -y1)
    elif orient in ("W", "FW"):
        box = (-y2, x1, -y1, x2) if orient == "W" else (y1, x1, y2, x2)
    elif orient in ("E", "FE"):
        box = (y1, -x2, y2, -x1) if orient == "E" else (-y2, -x2, -y1, -x1)
    else:
        raise ValueError(f"unknown orientation {orient}")
    return box


def pins(text):
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise ValueError("no PINS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    rows = []
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if len(shapes) != 1 or not place:
            raise ValueError(f"pin {name}: {len(shapes)} shapes, {'a' if place else 'no'} place")
        layer, *rect = shapes[0]
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        box = rotate([int(value) for value in rect], orient)
        rows.append((name, layer, [(box[0] + x) / scale, (box[1] + y) / scale,
                                   (box[2] + x) / scale, (box[3] + y) / scale]))
    if not rows:
        raise ValueError("no signal pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="name of the DEF in the header (default: its path)")
    args = parser.parse_args()
    try:
        rows = pins(open(args.def_file).read())
    except (OSError, ValueError) as error:
        print(f"pin_table: {error}")
        return 1
    with open(args.out, "w") as table:
        table.write(HEADER.format(source=args.source or args.def_file))
        for name, layer, box in sorted(rows):
            table.write(f"{name} {layer} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
    print(f"pin_table: {len(rows)} signal pins of {args.def_file} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
