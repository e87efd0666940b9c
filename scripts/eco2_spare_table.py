#!/usr/bin/env python3
"""Table of the spare cells that the 1.2 fix took, from the routed ECO.

For each spare: its cluster and place, the fix cell that it stands for, the
routed length of the longest net on its logic pins (from the layout's
record), and its reach: for each of those nets, the distance from the spare
to the nearest other pin of the net, the longest of them. The reach is the
wire that joining the spare to the logic needed, which the floorplan notes
bound by 13.5 um. Distances are Manhattan, between cell origins.
"""

import argparse
import re
import statistics
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco2_plan import Layout, distance, plain  # noqa: E402
from netlist import Netlist, asap7_output  # noqa: E402

ROW = re.compile(r"^\s+engine (\d) (\S+)\s+(spare_\S+)\s+cluster (\S+)\s+at \(([-\d.]+), ([-\d.]+)\)")
ROUTED = re.compile(r"^\s+(spare_\S+): (.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--plan", required=True, help="report of scripts/eco2_plan.py")
    parser.add_argument("--record", required=True, help="record of flow/eco2.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist of the ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    rows = []
    for line in open(args.plan):
        match = ROW.match(line)
        if match:
            rows.append(match.groups())
    if not rows:
        raise SystemExit(f"eco2_spare_table: no spare rows in {args.plan}")
    routed = {}
    for line in open(args.record):
        match = ROUTED.match(line)
        if match:
            lengths = [float(item.split()[-1]) for item in match.group(2).split(", ") if item.strip()]
            routed[match.group(1)] = max(lengths) if lengths else 0.0
    design = Netlist(args.netlist)
    design.connect(asap7_output)
    layout = Layout(args.def_file)
    names = {plain(name).replace("\\", ""): name for name in design.pins}

    reaches = []
    with open(args.out, "w") as table:
        table.write("# Spare cells taken by the release 1.2 fix, written by scripts/eco2_spare_table.py; do not edit\n")
        table.write("engine,fix_cell,spare,cluster,x_um,y_um,longest_net_um,reach_um\n")
        for engine, cell, spare, cluster, x, y in rows:
            if spare not in routed:
                raise SystemExit(f"eco2_spare_table: {spare} has no routed lengths in {args.record}")
            instance = names[spare]
            here = layout.at(instance)
            reach = 0.0
            for pin, net in design.pins[instance].items():
                if pin in ("CLK", "SI", "SE"):
                    continue
                others = [layout.at(name) for name, _ in design.drivers.get(net, []) + design.loads.get(net, [])
                          if name != instance and plain(name).replace("\\", "") in layout.place]
                if others:
                    reach = max(reach, min(distance(here, point) for point in others))
            reaches.append(reach)
            table.write(f"{engine},{cell},{spare},{cluster},{x},{y},{routed[spare]:.1f},{reach:.1f}\n")
    print(f"{len(rows)} spares; reach median {statistics.median(reaches):.1f} um, "
          f"{sum(reach <= 13.5 for reach in reaches)} within 13.5 um, longest {max(reaches):.1f} um; "
          f"longest routed net {max(routed[row[2]] for row in rows):.1f} um")


if __name__ == "__main__":
    main()
