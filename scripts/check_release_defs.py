#!/usr/bin/env python3
"""The routed DEFs of releases 1.4 and 2.1 must be the released ones, byte for byte.

Releases 1.0 to 1.3 and 2.0 are built at the commit that the README names,
where this check held their DEFs to their rows of runs/runs.csv.
"""

import argparse
import csv
import hashlib
import re
import sys

RELEASES = [("1.4", "r14", "build/r14/final.def"), ("2.1", "r21", "build/r21/final.def")]


def recorded(path):
    """The last SHA-256 that runs.csv gives for the DEF of each stage."""
    hashes = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            match = re.search(r"final\.def SHA-256 ([0-9a-f]{64})", row.get("note") or "")
            if match:
                hashes[row["stage"]] = match.group(1)
    return hashes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="runs/runs.csv")
    args = parser.parse_args()
    hashes = recorded(args.runs)
    failures = 0
    for release, stage, def_path in RELEASES:
        if stage not in hashes:
            print(f"{release}: FAIL, {args.runs} records no SHA-256 for the {stage} DEF")
            failures += 1
            continue
        try:
            with open(def_path, "rb") as layout:
                digest = hashlib.sha256(layout.read()).hexdigest()
        except OSError as error:
            print(f"{release}: FAIL, {error}")
            failures += 1
            continue
        verdict = "PASS" if digest == hashes[stage] else "FAIL"
        failures += verdict == "FAIL"
        print(f"{release}: {verdict}, {def_path} {digest[:16]}..., recorded {hashes[stage][:16]}...")
    print(f"check-release-defs: {'FAIL' if failures else 'PASS'}, {len(RELEASES) - failures} of {len(RELEASES)} DEFs as released")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
