#!/usr/bin/env python3
"""Layer map of the seven-metal stack, as a table from the KLayout technology's LEF/DEF map."""

import argparse
import re
import sys

REMOVED = ("M8", "M9", "V7", "V8")
PURPOSES = {"": "drawing", "PIN": "pin", "LABEL": "label"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    maps = [entries for entries in re.findall(r"layer_map\(([^)]*)\)", open(args.lyt).read()) if entries.strip()]
    if len(maps) != 1:
        sys.exit(f"handoff_layer_map: {args.lyt} has {len(maps)} filled layer maps, not one")
    rows = []
    for entry in re.findall(r"'([^']*)'", maps[0]):
        match = re.fullmatch(r"(\w+)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)", entry.strip())
        if not match or (match.group(2) or "") not in PURPOSES:
            sys.exit(f"handoff_layer_map: unparsed entry '{entry}' in {args.lyt}")
        name, purpose, layer, datatype = match.groups()
        if name in REMOVED:
            sys.exit(f"handoff_layer_map: {args.lyt} still maps {name}")
        rows.append((name, PURPOSES[purpose or ""], layer, datatype))

    with open(args.out, "w") as table:
        table.write("# GDS layers of the seven-metal ASAP7 stack, as the block's GDS was streamed from its DEF.\n")
        table.write("# M8, M9, V7 and V8 are not in the stack.\n")
        table.write(f"{'layer':<10} {'purpose':<8} {'gds layer':>9} {'datatype':>8}\n")
        for name, purpose, layer, datatype in rows:
            table.write(f"{name:<10} {purpose:<8} {layer:>9} {datatype:>8}\n")
    print(f"handoff_layer_map: {len(rows)} entries")


if __name__ == "__main__":
    main()
