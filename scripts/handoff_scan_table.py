#!/usr/bin/env python3
"""Scan chain table of the final netlist for the hand-off."""

import argparse
import fnmatch
import os
import re
import sys

from netlist import Netlist, asap7_output
from scan_shift import read_report, trace

EDGES = {"H": "rising", "L": "falling"}


def shift_periods(path):
    """Clock name to period in ns, from the flat constraints of shift mode."""
    periods = {}
    for line in open(path):
        match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2)) / 1000
    if not periods:
        raise ValueError(f"{path}: no create_clock")
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the stitching report, reports/scan_chains.txt")
    parser.add_argument("--sdc", required=True, help="flat constraints of shift mode")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="name pattern of spare cells, whose scan flops join no chain")
    args = parser.parse_args()

    try:
        chains = read_report(args.report)
        periods = shift_periods(args.sdc)
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_scan_table: {error}")
    netlist.connect(asap7_output)
    spares = {name for name, master in netlist.masters.items() if master.startswith("SDF")
              and args.spares and fnmatch.fnmatchcase(name.lstrip("\\"), args.spares)}
    all_flops = sum(1 for master in netlist.masters.values() if master.startswith("SDF"))

    # chains as the netlist has them
    # The length and both ports come from tracing the netlist, and must
    # agree with what the stitching reported. Every flop shifts through its
    # inverting output, so a chain's polarity at scan_out follows from its
    # length and the inverters on the way.
    rows = []
    faults = []
    chained_flops = set()
    for index, (clock, edge, length) in sorted(chains.items()):
        try:
            flops, inverters = trace(netlist, index, all_flops)
            chained_flops.update(flops)
        except ValueError as error:
            faults.append(str(error))
            continue
        if len(flops) != length:
            faults.append(f"chain {index}: {len(flops)} flops in the netlist, {length} in the report")
        if clock not in periods:
            faults.append(f"chain {index}: {clock} has no clock in {args.sdc}")
            continue
        shift = f"{clock}, {EDGES[edge]}, {periods[clock]:g} ns"
        polarity = "inverted" if (len(flops) + inverters) % 2 else "same"
        rows.append((str(index), clock, str(len(flops)), f"scan_in[{index}]", f"scan_out[{index}]", shift, polarity))
    if faults:
        sys.exit("handoff_scan_table: " + "; ".join(faults))
    # A spare flop that a metal-only fix took is on a chain like any other.
    spare_flops = len(spares - chained_flops)
    scan_flops = all_flops - spare_flops
    chained = sum(int(row[2]) for row in rows)
    if chained != scan_flops:
        sys.exit(f"handoff_scan_table: {chained} flops on chains, {scan_flops} scan flops in the netlist")

    header = ("chain", "domain", "length", "scan_in", "scan_out", "shift clock", "polarity at scan_out")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(args.out, "w") as table:
        table.write(f"# Scan chains of {os.path.basename(args.netlist)}, traced from each scan input. "
                    f"Shift mode holds scan_en and test_mode at 1.\n")
        if spare_flops:
            table.write(f"# {spare_flops} spare scan flops ({args.spares}) are on no chain, with every input tied low.\n")
        for row in [header] + rows:
            table.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        lengths = [int(row[2]) for row in rows]
        table.write(f"# {len(rows)} chains, {min(lengths)} to {max(lengths)} flops, {chained} in all\n")
    print(f"handoff_scan_table: {len(rows)} chains, {chained} flops, netlist and report agree")


if __name__ == "__main__":
    main()
