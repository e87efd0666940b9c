#!/usr/bin/env python3
"""Runs the mask comparison on a small window of a GDS against altered copies of it."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).with_name("compare_masks.py")


def run_check(reference, revised, lyt):
    command = [sys.executable, str(CHECK), str(reference), str(revised)]
    if lyt:
        command += ["--lyt", lyt]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    print(lines[-1] if lines else "(no output)")
    if result.stderr.strip():
        print(result.stderr.strip())
    return result.returncode


def window(source, edge, path):
    """Writes the block clipped to a square at its centre, so each run takes a second."""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    centre = top.bbox().center()
    half = int(edge / layout.dbu / 2)
    clip = layout.clip(top.cell_index(), db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(str(path), options)


def placed_cell(layout):
    """A cell placed in the top that draws Active, which makes it a standard cell, not a via."""
    active = layout.find_layer(11, 0)
    for index in layout.top_cell().each_child_cell():
        cell = layout.cell(index)
        if active is not None and not cell.shapes(active).is_empty():
            return cell
    raise RuntimeError("the window holds no cell with Active")


def altered(original, path, change):
    layout = db.Layout()
    layout.read(str(original))
    change(layout)
    layout.write(str(path))
    return path


def add_to_top(layer, datatype):
    # Place the box below the window. Inside it, the box could land on shapes
    # of the same layer and leave the merged region unchanged.
    def change(layout):
        top = layout.top_cell()
        box = top.bbox()
        top.shapes(layout.layer(layer, datatype)).insert(
            db.Box(box.left, box.bottom - 480, box.left + 400, box.bottom - 400))
    return change


def add_m1_to_cell(layout):
    cell = placed_cell(layout)
    box = cell.bbox()
    cell.shapes(layout.layer(19, 0)).insert(db.Box(box.left, box.bottom, box.left + 72, box.bottom + 72))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lyt", help="technology with the layer map, if not the platform's")
    parser.add_argument("--window", type=float, default=12.0, help="edge of the window in um")
    args = parser.parse_args()

    # expected exit code of each altered copy against the window
    cases = [
        ("identical copy", None, 0),
        ("box on Active (11/0)", add_to_top(11, 0), 1),
        ("box on M3 (30/0)", add_to_top(30, 0), 0),
        ("box on an unnamed layer (250/0)", add_to_top(250, 0), 1),
        ("box on M1 inside a placed cell", add_m1_to_cell, 1),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        reference = Path(folder) / "window.gds"
        window(args.gds, args.window, reference)
        for number, (name, change, expected) in enumerate(cases):
            revised = Path(folder) / f"case{number}.gds"
            altered(reference, revised, change or (lambda layout: None))
            code = run_check(reference, revised, args.lyt)
            verdict = "ok" if code == expected else "MISS"
            print(f"test_compare_masks: {name}: exit {code}, expected {expected}, {verdict}")
            failures += code != expected

    print(f"{len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
