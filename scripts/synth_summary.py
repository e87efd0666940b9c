#!/usr/bin/env python3
"""Counts the cells of a synthesized netlist and writes a short summary."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def instances(netlist):
    """Masters of the top module's instances in the flat synthesized netlist."""
    masters = Counter()
    text = open(netlist).read()
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share in percent")
    args = parser.parse_args()

    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = sorted(glob.glob(f"{nldm}/asap7sc7p5t_*_SS_nldm_2*.lib*")) + sorted(glob.glob(f"{nldm}/fakeregfile_*.lib"))
    areas = liberty_areas(libs)
    masters = instances(args.netlist)
    unknown = sorted(m for m in masters if m not in areas)
    if unknown:
        sys.exit(f"error: no Liberty area for {', '.join(unknown)}")

    macros = {m: n for m, n in masters.items() if m.startswith("fakeregfile")}
    cells = {m: n for m, n in masters.items() if m not in macros}
    flops = sum(n for m, n in cells.items() if re.match(r"(DFF|SDF)", m))
    synchronizers = sum(n for m, n in cells.items() if m.startswith("DFFASR"))
    gates = sum(n for m, n in cells.items() if m.startswith("ICG"))
    count = sum(cells.values())
    area = sum(areas[m] * n for m, n in cells.items())
    flop_area = sum(areas[m] * n for m, n in cells.items() if re.match(r"(DFF|SDF)", m))
    macro_area = sum(areas[m] * n for m, n in macros.items())
    slvt = sum(n for m, n in cells.items() if m.endswith("_SL"))
    lvt = sum(n for m, n in cells.items() if m.endswith("_L"))
    rvt = sum(n for m, n in cells.items() if m.endswith("_R"))

    lines = [
        f"standard cells      {count}",
        f"standard cell area  {area:.1f} um2",
        f"flops               {flops} ({synchronizers} with asynchronous clear)",
        f"clock gates         {gates}",
        f"SLVT share          {100.0 * slvt / count:.1f} % ({slvt} cells; LVT {lvt}, RVT {rvt})",
        f"macros              {sum(macros.values())} ({', '.join(f'{n} {m}' for m, n in sorted(macros.items()))})",
        f"macro area          {macro_area:.1f} um2",
        f"flop area           {flop_area:.1f} um2",
    ]
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    share = 100.0 * slvt / count
    if args.max_slvt is not None and share > args.max_slvt:
        sys.exit(f"error: SLVT share {share:.1f} % is over {args.max_slvt:g} %")


if __name__ == "__main__":
    main()
