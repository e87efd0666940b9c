#!/usr/bin/env python3
"""Runs the layer check on a GDS, then on a copy with one M8 box, which must fail."""

import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).with_name("check_gds_layers.py")


def run_check(path):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.stderr.strip():
        print(result.stderr.strip())
    return result.returncode


def main():
    source = Path(sys.argv[1])
    failures = 0

    if run_check(source) != 0:
        print(f"test_check_gds_layers: the check fails on {source} itself")
        failures += 1

    with tempfile.TemporaryDirectory() as folder:
        layout = db.Layout()
        layout.read(str(source))
        top = layout.top_cell()
        box = top.bbox()
        m8 = layout.layer(80, 0)
        top.shapes(m8).insert(db.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))
        bad = Path(folder) / "bad_m8.gds"
        layout.write(str(bad))
        if run_check(bad) == 0:
            print("test_check_gds_layers: the check passes a copy with a shape on M8")
            failures += 1

    passed = 2 - failures
    print(f"{passed} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
