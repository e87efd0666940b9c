#!/usr/bin/env python3
"""Hold buffers of a layout by class of path and by the stage that inserted them."""

import argparse
import os
import sys
from collections import Counter

STAGES = [
    ("6_placed", "placement"),
    ("7_cts", "clock tree"),
    ("8_groute", "global route"),
    ("10_eco", "ECO"),
    ("final", "final"),
]
CLASSES = [
    ("scan_link", "scan link (QN to next SI)"),
    ("flop_to_flop", "functional flop to flop"),
    ("register_file_input", "register file input"),
    ("register_file_output", "register file output"),
    ("port", "port"),
]
HEADER = ["name", "master", "class", "cone", "from", "to"]


def read_table(path):
    """Rows of one stage's table, keyed by buffer name."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            name, master, kind, cone = fields[:4]
            if kind not in dict(CLASSES):
                raise ValueError(f"{path}:{number}: unknown class {kind} for {name}")
            if cone not in ("alone", "shared"):
                raise ValueError(f"{path}:{number}: unknown cone {cone} for {name}")
            if name in rows:
                raise ValueError(f"{path}:{number}: {name} listed twice")
            rows[name] = (master, kind, cone)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the hold_buffers_STAGE.tsv tables")
    parser.add_argument("--stage", default="final", choices=[stage for stage, _ in STAGES],
                        help="the database whose buffers are counted")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    # every stage up to the counted one must have its table
    stages = []
    for stage, label in STAGES:
        stages.append((stage, label))
        if stage == args.stage:
            break
    tables = {}
    for stage, _ in stages:
        path = os.path.join(args.reports, f"hold_buffers_{stage}.tsv")
        if not os.path.exists(path):
            sys.exit(f"hold_buffers: missing {path}")
        tables[stage] = read_table(path)

    # stage of origin: the first database that holds the name
    counted = tables[args.stage]
    origin = {}
    for name in counted:
        origin[name] = next(stage for stage, _ in stages if name in tables[stage])
    counts = Counter((counted[name][1], origin[name]) for name in counted)
    shared = Counter(counted[name][1] for name in counted if counted[name][2] == "shared")
    masters = Counter(counted[name][0] for name in counted)

    columns = [(stage, label) for stage, label in stages if any(origin[name] == stage for name in counted)
               or stage != "final"]
    if args.stage != "final":
        columns = [column for column in columns if column[0] != "final"]
    width = max(len(label) for _, label in CLASSES) + 2
    lines = [f"hold buffers in {args.stage}: {len(counted)}", ""]
    lines.append("class".ljust(width) + "".join(f"{label:>14}" for _, label in columns) + f"{'total':>10}{'shared':>10}")
    for kind, label in CLASSES:
        row = [counts[(kind, stage)] for stage, _ in columns]
        lines.append(label.ljust(width) + "".join(f"{value:>14}" for value in row) + f"{sum(row):>10}{shared[kind]:>10}")
    totals = [sum(counts[(kind, stage)] for kind, _ in CLASSES) for stage, _ in columns]
    lines.append("all".ljust(width) + "".join(f"{value:>14}" for value in totals) + f"{sum(totals):>10}"
                 f"{sum(shared.values()):>10}")
    lines.append("")
    lines.append("masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    lines.append("shared: the buffer's cone also reaches endpoints of another kind; it takes the first class "
                 "that fits, in the order register file input, port, scan link, flop to flop")
    if sum(totals) != len(counted):
        sys.exit("hold_buffers: the table's total differs from the count of buffers")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
