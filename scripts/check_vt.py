#!/usr/bin/env python3
"""Threshold flavours of the final netlist's instances."""

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, asap7_output, flavour

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")


def clock_tree(netlist, clocks):
    """Cells between the clock ports and the clock pins they reach."""
    cells = set()
    sinks = set()
    pending = [port for port in clocks]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master = netlist.masters[name]
            if FLOP.match(master) or master.startswith("fakeregfile"):
                if pin in ("CLK", "rclk", "wclk"):
                    sinks.add(name)
                continue
            if CLOCK_CELL.match(master) and pin in ("A", "CLK"):
                cells.add(name)
                for out_pin in ("Y", "GCLK"):
                    if out_pin in netlist.pins[name]:
                        pending.append(netlist.pins[name][out_pin])
    return cells, sinks


def table(title, counts):
    total = sum(counts.values())
    parts = ", ".join(f"{counts[name]} {name}" for name in ("LVT", "SLVT", "RVT", "none") if counts[name])
    return f"{title:<16} {total:>7}  ({parts})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk"])
    parser.add_argument("--max-slvt", type=float, default=35.0,
                        help="SLVT share of all instances in percent (the specification's limit)")
    parser.add_argument("--slvt-flops", action="store_true",
                        help="allow SLVT flops, as the 1.25 GHz grade does where hold allows")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check-vt: FAIL, netlist not read: {error}")
        return 1
    netlist.connect(asap7_output)
    missing = [clock for clock in args.clocks if clock not in netlist.ports]
    if not netlist.masters or missing:
        print(f"check-vt: FAIL, {args.netlist} has no instances or lacks clock ports {missing}")
        return 1

    # counts by flavour
    every = Counter(flavour(master) or "none" for master in netlist.masters.values())
    unflavoured = Counter(master for master in netlist.masters.values() if flavour(master) is None)
    flops = Counter(flavour(master) or "none" for master in netlist.masters.values() if FLOP.match(master))
    tree_cells, sinks = clock_tree(netlist, args.clocks)
    tree = Counter(flavour(netlist.masters[name]) or "none" for name in tree_cells)
    tree_kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", netlist.masters[name]) for name in tree_cells)
    total = sum(every.values())
    share = 100.0 * every["SLVT"] / total
    macro_drivers = Counter()
    for name, master in netlist.masters.items():
        if not master.startswith("fakeregfile"):
            continue
        for pin, net in netlist.pins[name].items():
            if pin in ("rclk", "wclk") or "_out" in pin:
                continue
            for driver, _ in netlist.drivers.get(net, []):
                macro_drivers[driver] = flavour(netlist.masters[driver]) or "none"
    into_macros = Counter(macro_drivers.values())

    lines = [
        f"netlist          {args.netlist}",
        table("instances", every),
        f"                  without a flavour: {', '.join(f'{n} {m}' for m, n in sorted(unflavoured.items())) or 'none'}",
        table("flops", flops),
        table("clock tree", tree),
        f"                  {', '.join(f'{n} {m}' for m, n in sorted(tree_kinds.items()))}; {len(sinks)} clock pins reached",
        table("into macros", into_macros),
        f"SLVT share       {share:.2f} % of all instances (limit {args.max_slvt:g} %)",
    ]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)

    # verdict
    faults = []
    if share > args.max_slvt:
        faults.append(f"SLVT {share:.2f} % over {args.max_slvt:g} %")
    if set(flops) - ({"LVT", "SLVT"} if args.slvt_flops else {"LVT"}):
        faults.append(f"flops not all LVT ({dict(flops)})" if not args.slvt_flops
                      else f"flops neither LVT nor SLVT ({dict(flops)})")
    if set(tree) - {"LVT"}:
        faults.append(f"clock tree cells not all LVT ({dict(tree)})")
    unclocked = [name for name, master in netlist.masters.items() if FLOP.match(master) and name not in sinks]
    if not tree_cells or unclocked:
        faults.append(f"{len(unclocked)} flops not reached from the clock ports")
    if faults:
        print(f"check-vt: FAIL, {'; '.join(faults)}")
        return 1
    flop_text = (f"{sum(flops.values())} flops ({flops['SLVT']} SLVT), {len(tree_cells)} clock tree cells all LVT"
                 if args.slvt_flops else f"{sum(flops.values())} flops and {len(tree_cells)} clock tree cells all LVT")
    print(f"check-vt: PASS, SLVT {every['SLVT']} of {total} instances ({share:.2f} %, limit {args.max_slvt:g} %), "
          f"{flop_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
