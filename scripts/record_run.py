#!/usr/bin/env python3
"""Appends one row for a layout run to runs/runs.csv, from the stage's reports.

The file gets its header when it is created. A report that is missing or
cannot be read stops the script without writing a row.
"""

import argparse
import csv
import datetime
import re
import subprocess
import sys
from pathlib import Path

HEADER = ["time_utc", "commit", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "overflow",
          "drc_markers", "design_area_um2", "utilization_pct", "note"]


def pairs(path):
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            values[parts[0]] = parts[1]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", type=Path)
    parser.add_argument("--stage", required=True, help="droute, eco or final")
    parser.add_argument("--runs", default="runs/runs.csv", type=Path)
    parser.add_argument("--note", default="")
    args = parser.parse_args()
    reports = args.flow / "reports"

    try:
        timing = pairs(reports / f"{args.stage}_timing.txt")
        checks = pairs(reports / f"{args.stage}_checks.txt")
        area = re.search(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization",
                         (reports / f"{args.stage}_area.txt").read_text())
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$",
                            (args.flow / "logs" / "global_route.log").read_text(), re.MULTILINE)
        row = {
            "time_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"),
            "commit": subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                     check=True).stdout.strip(),
            "stage": args.stage,
            "setup_wns_ps": timing["setup_wns"],
            "setup_tns_ps": timing["setup_tns"],
            "hold_wns_ps": timing["hold_wns"],
            "overflow": totals[-1],
            "drc_markers": checks["drc_markers"],
            "design_area_um2": area.group(1),
            "utilization_pct": area.group(2),
            "note": args.note,
        }
    except (OSError, KeyError, AttributeError, IndexError, subprocess.CalledProcessError) as error:
        sys.exit(f"record_run: cannot read the reports of {args.stage}: {error!r}")

    new = not args.runs.exists()
    args.runs.parent.mkdir(parents=True, exist_ok=True)
    with args.runs.open("a", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=HEADER)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(f"record_run: {args.stage} {row['setup_wns_ps']} ps setup, {row['hold_wns_ps']} ps hold, "
          f"{row['drc_markers']} markers, written to {args.runs}")


if __name__ == "__main__":
    main()
