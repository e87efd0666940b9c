#!/usr/bin/env python3
"""Obstructions of the block's abstract LEF, and a check of its pins' sides."""

import argparse
import json
import re
import sys

# Cells and their wiring fill M1 to M4 everywhere but in the keep-out, so
# those layers are closed over the die. M5 to M7 keep the shapes that the
# router gave the abstract, so that the chip can route between the straps.
CLOSED = ("M1", "M2", "M3", "M4")
SHAPED = ("M5", "M6", "M7")

# pin groups by port name without the bit: edge, layer and where along the edge
PIN_GROUPS = [
    ("fct_*", r"fct_\w+", "west", "M4", "upper half"),
    ("vec_*", r"vec_\w+", "west", "M4", "lower half"),
    ("dec_*", r"dec_\w+", "east", "M4", "below the keep-out"),
    ("h*, clocks, resets", r"h\w+|core_clk|core_rst_n|fab_clk|fab_rst_n", "south", "M5", "middle third"),
    ("scan_*, test_mode", r"scan_\w+|test_mode", "north", "M5", "whole edge"),
]
SUPPLIES = ("VDD", "VSS")


def parse(text):
    """Pins with their first layer and rectangles, and the obstruction layers."""
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        layer = None
        for line in match.group(2).splitlines():
            head = re.match(r"\s*LAYER (\S+)", line)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if head:
                layer = head.group(1)
            elif rect:
                pins.setdefault(match.group(1), []).append((layer, tuple(float(v) for v in rect.groups())))
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        raise ValueError("no OBS section")
    shapes = {}
    layer = None
    for line in obs.group(1).splitlines():
        head = re.match(r"\s*LAYER (\S+)", line)
        rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if head:
            layer = head.group(1)
            shapes.setdefault(layer, [])
        elif rect:
            shapes[layer].append(tuple(float(v) for v in rect.groups()))
    return pins, shapes, obs


def side_of(rect, die):
    lx, ly, ux, uy = rect
    if lx <= 0:
        return "west"
    if ux >= die[2]:
        return "east"
    if ly <= 0:
        return "south"
    if uy >= die[3]:
        return "north"
    return "inside"


def within(rect, region, die, keepout):
    lx, ly, ux, uy = rect
    if region == "upper half":
        return ly >= die[3] / 2
    if region == "lower half":
        return uy <= die[3] / 2
    if region == "below the keep-out":
        return uy <= keepout[1]
    if region == "middle third":
        return lx >= die[2] / 3 and ux <= 2 * die[2] / 3
    return True


def check_pins(pins, die, keepout):
    """Spans of each pin group, and every pin off its edge, layer or place."""
    faults = []
    spans = []
    grouped = set()
    for label, pattern, edge, layer, region in PIN_GROUPS:
        members = {name: shapes for name, shapes in pins.items()
                   if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))}
        if not members:
            faults.append(f"no pin for {label}")
            continue
        grouped.update(members)
        positions = []
        for name, shapes in sorted(members.items()):
            shape_layer, rect = shapes[0]
            if len(shapes) != 1 or shape_layer != layer or side_of(rect, die) != edge \
                    or not within(rect, region, die, keepout):
                faults.append(f"{name} on {shape_layer} at {rect} is not on the {edge} edge, "
                              f"{layer}, {region}")
            axis = 1 if edge in ("west", "east") else 0
            positions.append((rect[axis] + rect[axis + 2]) / 2)
        spans.append((label, edge, layer, len(members), min(positions), max(positions)))
    for supply in SUPPLIES:
        if supply not in pins:
            faults.append(f"no supply pin {supply}")
        grouped.add(supply)
    stray = sorted(set(pins) - grouped)
    if stray:
        faults.append(f"{len(stray)} pins in no group, e.g. {stray[0]}")
    return spans, faults


def rect_lines(rects):
    return "".join(f"     RECT  {lx:g} {ly:g} {ux:g} {uy:g} ;\n" for lx, ly, ux, uy in rects)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True, help="table of the pin groups by edge")
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    die = plan["die"]
    keepout = plan["keepout"]
    text = open(args.lef).read()
    try:
        pins, shapes, obs = parse(text)
    except ValueError as error:
        sys.exit(f"handoff_lef: {args.lef}: {error}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size or abs(float(size.group(1)) - die[2]) > 1e-3 or abs(float(size.group(2)) - die[3]) > 1e-3:
        sys.exit(f"handoff_lef: SIZE of {args.lef} is not the die {die[2]} by {die[3]}")
    missing = [layer for layer in SHAPED if not shapes.get(layer)]
    if missing:
        sys.exit(f"handoff_lef: the abstract has no obstruction on {', '.join(missing)}")

    spans, faults = check_pins(pins, die, keepout)
    if faults:
        sys.exit("handoff_lef: " + "; ".join(faults[:10]))

    # obstructions
    # Each of M1 to M4 is closed over the die in three rectangles: the part
    # south of the keep-out, the part west of it, and the keep-out itself,
    # which stays a rectangle of its own so that the chip can find it.
    south = (die[0], die[1], die[2], keepout[1])
    west = (die[0], keepout[1], keepout[0], die[3])
    section = ""
    for layer in CLOSED:
        section += f"    LAYER {layer} ;\n" + rect_lines([south, west, tuple(keepout)])
    for layer in SHAPED:
        section += f"    LAYER {layer} ;\n" + rect_lines(shapes[layer])
    dropped = sorted(set(shapes) - set(CLOSED) - set(SHAPED))
    text = text[:obs.start(1)] + section + text[obs.end(1):]
    with open(args.out, "w") as lef:
        lef.write(text)

    with open(args.pins, "w") as table:
        table.write(f"{'pins':<20} {'edge':<6} {'layer':<6} {'count':>5}  span (um along the edge)\n")
        for name, edge, layer, count, low, high in spans:
            table.write(f"{name:<20} {edge:<6} {layer:<6} {count:>5}  {low:.3f} to {high:.3f}\n")
    counts = ", ".join(f"{layer} {len(shapes[layer])}" for layer in SHAPED)
    print(f"handoff_lef: M1 to M4 closed with the keep-out as its own rectangle; shapes kept on {counts}; "
          f"dropped obstructions on {', '.join(dropped) or 'no other layer'}; "
          f"{sum(span[3] for span in spans)} signal pins on their edges")


if __name__ == "__main__":
    main()
