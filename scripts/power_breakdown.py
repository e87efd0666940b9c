#!/usr/bin/env python3
"""Workload power of the final netlist, broken down by cause."""

import argparse
import re
import sys
from collections import defaultdict

from netlist import Netlist, asap7_output, flavour

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|input|output|load_slew|wire|max_length)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SYNTHESIZED = re.compile(r"^_\d+_$")
REBUILT = re.compile(r"^remap\d+$")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
HOLD_PATHS = ["scan link", "functional", "register-file input", "port"]


class Fault(Exception):
    pass


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Fault(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                raise Fault(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise Fault(f"{path}:{number}: {name} total is not internal + switching + leakage")
            if name in rows:
                raise Fault(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def hierarchy(name):
    """Components of a flat hierarchical name, leaf last."""
    return re.split(r"\.(?![^\[]*\])", name)


def unit_of(name):
    """RTL unit of a named instance: a top-level unit, or a unit inside the engines."""
    parts = hierarchy(name)[:-1]
    if not parts:
        return "top"
    if re.fullmatch(r"g_engine\[\d+\]", parts[0]) and parts[1:2] == ["u_engine"]:
        if len(parts) == 2:
            return "u_engine"
        return "u_engine." + re.sub(r"\[\d+\]$", "", parts[2])
    return re.sub(r"\[\d+\]$", "", parts[0])


def clock_network(netlist, clocks):
    """Cells from the clock ports to the clock pins, and the flops behind a clock gate."""
    cells = set()
    gated_flops = set()
    pending = [(clock, False) for clock in clocks]
    seen = set()
    while pending:
        net, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master = netlist.masters[name]
            if FLOP.match(master) or master.startswith("fakeregfile"):
                if gated:
                    gated_flops.add(name)
                continue
            if not re.match(r"^(BUF|INV|CKINV|ICG)", master) or pin not in ("A", "CLK"):
                raise Fault(f"clock net {net} reaches {name} ({master}) at pin {pin}")
            cells.add(name)
            for out_pin in ("Y", "GCLK"):
                if out_pin in netlist.pins[name]:
                    pending.append((netlist.pins[name][out_pin], gated or out_pin == "GCLK"))
    return cells, gated_flops


class Cones:
    """What each net reaches forward through combinational cells."""

    def __init__(self, netlist, combinational):
        self.netlist = netlist
        self.combinational = combinational
        self.memo = {}

    def endpoints(self, net):
        # Endpoints are (kind, unit) pairs. The walk is iterative because
        # cones run thousands of cells deep.
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            fanout = [self.netlist.pins[name][pin] for name, _ in self.netlist.loads.get(current, [])
                      if name in self.combinational
                      for pin in self.netlist.pins[name] if pin in OUTPUT_PINS]
            if not expanded:
                if current in active:
                    raise Fault(f"combinational loop through net {current}")
                active.add(current)
                stack.append((current, True))
                stack.extend((child, False) for child in fanout if child not in self.memo)
                continue
            active.discard(current)
            found = set()
            if self.netlist.ports.get(current) == "output":
                found.add(("port", "output ports"))
            for name, pin in self.netlist.loads.get(current, []):
                if name in self.combinational:
                    continue
                master = self.netlist.masters[name]
                unit = unit_of(name.lstrip("\\"))
                if master.startswith("fakeregfile"):
                    found.add(("register file", unit))
                elif FLOP.match(master):
                    found.add((pin if pin in ("D", "SI") else "flop control", unit))
                else:
                    found.add(("clock gate", unit))
            for child in fanout:
                found |= self.memo[child]
            self.memo[current] = frozenset(found)
        return self.memo[net]

    def of_cell(self, name):
        found = set()
        for pin, net in self.netlist.pins[name].items():
            if pin in OUTPUT_PINS:
                found |= self.endpoints(net)
        return found


def logic_unit(endpoints):
    units = {unit for kind, unit in endpoints}
    if len(units) == 1:
        return units.pop()
    if units and all(unit.startswith("u_engine") for unit in units):
        return "u_engine, shared"
    return "shared"


def hold_path(netlist, cones, name):
    """Path class of one hold buffer, from the driver before its chain and what it reaches."""
    net = netlist.pins[name]["A"]
    while True:
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            if net not in netlist.ports:
                raise Fault(f"hold buffer {name}: net {net} has no driver")
            from_port = True
            break
        driver = drivers[0][0]
        if HOLD_BUFFER.match(driver.lstrip("\\")):
            net = netlist.pins[driver]["A"]
            continue
        from_port = False
        break
    kinds = {kind for kind, unit in cones.of_cell(name)}
    if not kinds:
        raise Fault(f"hold buffer {name} reaches no endpoint")
    if "register file" in kinds:
        return "register-file input"
    if from_port or "port" in kinds:
        return "port"
    if kinds == {"SI"}:
        return "scan link"
    return "functional"


def breakdown(args):
    assumed = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        assumed[cell] = float(value)

    rows = read_power(args.power)
    netlist = Netlist(args.netlist)
    netlist.connect(asap7_output)
    names = {name: name.lstrip("\\") for name in netlist.masters}
    plain = {plain_name: name for name, plain_name in names.items()}
    missing = [name for name in plain if name not in rows]
    if missing:
        raise Fault(f"{len(missing)} netlist instances not in the power file, {missing[0]} first")
    for name, (cell, *_) in rows.items():
        if name in plain:
            if netlist.masters[plain[name]] != cell:
                raise Fault(f"{name} is {cell} in the power file, {netlist.masters[plain[name]]} in the netlist")
        elif not PHYSICAL.match(cell):
            raise Fault(f"{name} ({cell}) of the power file is not in the netlist")

    # clock network
    clock_cells, gated_flops = clock_network(netlist, args.clocks)
    for name in clock_cells:
        if not (names[name].startswith("clkbuf_") or netlist.masters[name].startswith("ICG")):
            raise Fault(f"clock network cell {names[name]} is neither a tree buffer nor a clock gate")
    clock_cells = {names[name] for name in clock_cells}
    gated_flops = {names[name] for name in gated_flops}

    # classes
    combinational = {name for name, master in netlist.masters.items()
                     if not (FLOP.match(master) or master.startswith(("fakeregfile", "ICG")))
                     and names[name] not in clock_cells}
    cones = Cones(netlist, combinational)
    classes = {}
    for name, (cell, *_) in rows.items():
        if PHYSICAL.match(cell):
            group = "fill, tap and decap"
        elif cell.startswith("fakeregfile"):
            group = "register files"
        elif name in clock_cells or name.startswith("clkbuf_") or cell.startswith("ICG"):
            if name not in clock_cells:
                raise Fault(f"{name} ({cell}) is named as clock tree but drives no clock pin")
            group = "clock tree"
        elif FLOP.match(cell):
            group = "registers, gated" if name in gated_flops else "registers, ungated"
        elif HOLD_BUFFER.match(name):
            group = "hold buffers"
        elif REPAIR_BUFFER.match(name):
            group = "other repair buffers"
        elif len(hierarchy(name)) > 1 or "$" in name:
            group = "logic " + unit_of(name)
        elif SYNTHESIZED.match(name) or REBUILT.match(name):
            endpoints = cones.of_cell(plain[name])
            if not endpoints:
                raise Fault(f"{name} ({cell}) reaches no register, register file, clock gate or port")
            group = "logic " + logic_unit(endpoints)
        else:
            raise Fault(f"{name} ({cell}) fits no class")
        classes[name] = group

    # sums
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leak) in rows.items():
        entry = sums[classes[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        if PHYSICAL.match(cell):
            vt = "fill, tap and decap"
        elif cell.startswith("fakeregfile"):
            vt = "register files"
        else:
            vt = flavour(cell) or "no flavour"
        leakage[vt][0] += 1
        leakage[vt][1] += leak
    file_total = sum(sum(values[1:]) for values in rows.values())
    class_total = sum(sum(entry[1:]) for entry in sums.values())
    if abs(class_total - file_total) > args.tolerance / 100 * file_total:
        raise Fault(f"classes sum to {class_total * 1e3:.3f} mW, the file to {file_total * 1e3:.3f} mW")
    cell_counts = defaultdict(int)
    for cell, *_ in rows.values():
        cell_counts[cell] += 1
    unknown = [cell for cell in assumed if not cell_counts[cell]]
    if unknown:
        raise Fault(f"no instance of {', '.join(unknown)} for the assumed macro power")
    assumed_w = sum(cell_counts[cell] * value * 1e-3 for cell, value in assumed.items())
    total = file_total + assumed_w

    # hold buffers by path
    paths = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, group in classes.items():
        if group == "hold buffers":
            entry = paths[hold_path(netlist, cones, plain[name])]
            entry[0] += 1
            for index, value in enumerate(rows[name][1:], start=1):
                entry[index] += value

    # table
    order = ["register files", "clock tree", "registers, ungated", "registers, gated",
             "hold buffers", "other repair buffers"]
    order += sorted(group for group in sums if group.startswith("logic ") and "shared" not in group)
    order += sorted(group for group in sums if group.startswith("logic ") and "shared" in group)
    order += ["fill, tap and decap"]
    rule = "-" * 86
    lines = [
        f"power file  {args.power} ({len(rows)} instances, {file_total * 1e3:.3f} mW)",
        f"netlist     {args.netlist} ({len(netlist.masters)} instances)",
        "",
        f"{'class':<32}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{'share':>7}",
        f"{'':<32}{'':>8}{'mW':>10}{'mW':>11}{'mW':>9}{'mW':>9}{'%':>7}",
        rule,
    ]

    def row(label, count, internal, switching, leak):
        subtotal = internal + switching + leak
        return (f"{label:<32}{count:>8}{internal * 1e3:>10.3f}{switching * 1e3:>11.3f}{leak * 1e3:>9.3f}"
                f"{subtotal * 1e3:>9.3f}{100 * subtotal / total:>7.1f}")

    for group in order:
        if group in sums:
            lines.append(row(group, *sums[group]))
    if assumed_w:
        lines.append(row("register files, assumed", sum(cell_counts[cell] for cell in assumed), assumed_w, 0.0, 0.0))
    lines.append(rule)
    lines.append(row("total", len(rows), sum(entry[1] for entry in sums.values()) + assumed_w,
                     sum(entry[2] for entry in sums.values()), sum(entry[3] for entry in sums.values())))
    lines.append(f"classes {class_total * 1e3:.3f} mW against the file's {file_total * 1e3:.3f} mW "
                 f"(limit {args.tolerance:g} %)")
    if assumed_w:
        lines.append(f"assumed register file power: {', '.join(f'{cell} {value:g} mW' for cell, value in assumed.items())}"
                     f" each, booked as internal")

    lines += ["", f"{'leakage by threshold':<32}{'cells':>8}{'leakage':>10}{'share':>7}",
              f"{'':<32}{'':>8}{'mW':>10}{'%':>7}", rule[:57]]
    leak_total = sum(entry[1] for entry in leakage.values())
    for vt in ["LVT", "SLVT", "RVT", "no flavour", "register files", "fill, tap and decap"]:
        if vt in leakage:
            count, leak = leakage[vt]
            lines.append(f"{vt:<32}{count:>8}{leak * 1e3:>10.3f}{100 * leak / leak_total:>7.1f}")

    lines += ["", f"{'hold buffers by path':<32}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}"
              f"{'total':>9}{'share':>7}", rule]
    for path in HOLD_PATHS:
        lines.append(row(path, *paths[path]))
    scan = paths["scan link"]
    scan_w = sum(scan[1:])
    if scan[0]:
        lines.append(f"scan links cost {scan_w * 1e3:.3f} mW in the workload ({scan_w / scan[0] * 1e6:.3f} uW a buffer, "
                     f"{100 * scan_w / total:.2f} % of the total)")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="instances.tsv of the power check")
    parser.add_argument("netlist", help="final netlist that the power was read from")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk"])
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of a macro")
    parser.add_argument("--tolerance", type=float, default=0.1, help="percent")
    args = parser.parse_args()

    try:
        report = breakdown(args)
    except (Fault, OSError, ValueError) as error:
        print(f"power-breakdown: FAIL, {error}")
        return 1
    print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
