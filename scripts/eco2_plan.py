#!/usr/bin/env python3
"""Metal-only fix of release 1.2: which spare cells make the new logic.

Reads the routed 1.1 netlist and DEF and the fix logic of one heap,
synthesized from spare cell types only, and binds one copy of that logic to
each engine's heap. Every gate and flop of a copy takes a free spare cell of
its type in the 1.1 layout, nearest its connections first; nothing is placed
or sized. The result is a Tcl file of pin connections for the layout script,
and a table of the spares used.
"""

import argparse
import gzip
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist, asap7_output  # noqa: E402

ENGINES = 4
HEAP = "g_engine[{engine}].u_engine.u_heap."
SPARE = re.compile(r"^spare_r(\d+)_c(\d+)_(\w+)$")
FUNCTION_PINS = {"A", "B", "A1", "A2", "A3", "B1", "B2", "B3", "C", "C1", "C2", "D"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


# cell functions
def liberty_functions(paths, wanted):
    """Output function of each wanted cell, as a Python expression over its pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted or cell in functions:
                continue
            body = text[match.end():match.end() + 60000]
            found = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S)
            if not found:
                found = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"[^{}]*?direction\s*:\s*output", body, re.S)
            if found:
                # as integer bit operations, whose precedence is Liberty's
                expression = found.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell] = (found.group(1), expression)
    return functions


class Layout:
    """Places of the 1.1 cells, from the DEF, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.place = {}
        self.master = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
            name, master, rest = match.groups()
            at = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if at:
                self.place[name.replace("\\", "")] = (int(at.group(1)) / self.dbu, int(at.group(2)) / self.dbu)
                self.master[name.replace("\\", "")] = master

    def at(self, inst):
        return self.place[plain(inst).replace("\\", "")]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="final netlist of 1.1")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of 1.1")
    parser.add_argument("--fix", required=True, help="fix logic of one heap, in spare cell types")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--chains", required=True, help="scan chain report of 1.1")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--chains-out", required=True, help="scan chain report of 1.2")
    args = parser.parse_args()

    design = Netlist(args.netlist)
    design.connect(asap7_output)
    layout = Layout(args.def_file)
    fix = Netlist(args.fix)
    fix.connect(asap7_output)
    names = {plain(name): name for name in design.pins}

    def inst(name):
        if name not in names:
            raise SystemExit(f"eco2_plan: no instance {name} in {args.netlist}")
        return names[name]

    def output_net(name):
        pins = design.pins[inst(name)]
        return pins.get("QN") or pins.get("Q") or pins.get("Y")

    def tap_of(net):
        """The 1.1 tap buffer's net on a register output, or the output itself."""
        for load, pin in design.loads.get(net, []):
            if plain(load).startswith("eco1_tap_") and pin == "A":
                return design.pins[load]["Y"]
        return net

    def net_place(net):
        points = [layout.at(name) for name, _ in design.drivers.get(net, []) + design.loads.get(net, [])
                  if plain(name).replace("\\", "") in layout.place]
        return points

    # spares
    spares = {}
    for name in design.pins:
        match = SPARE.match(plain(name))
        if not match:
            continue
        master = design.masters[name]
        pins = design.pins[name]
        tie = f"spare_r{match.group(1)}_c{match.group(2)}_low"
        inputs = [pin for pin in pins if pin not in ("Y", "QN", "H", "L", "CLK")]
        if master.startswith(("TIEHI", "TIELO")):
            continue
        if any(pins[pin] != tie for pin in inputs) or (pins.get("Y") or pins.get("QN")):
            continue
        spares[name] = (master, layout.at(name), f"r{match.group(1)}_c{match.group(2)}")
    print(f"free spares: {len(spares)}")

    # tie-low nets of the clusters, at their tie cells
    tie_nets = [(design.pins[name]["L"], layout.at(name)) for name in design.pins
                if SPARE.match(plain(name)) and design.masters[name].startswith("TIELO")]

    # free-running clock leaves
    # Walked from the clock port through buffers and inverters only, so a
    # leaf behind a clock gate is never taken.
    leaves = {}
    pending = ["core_clk"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            master = design.masters[load]
            if re.match(r"^(BUF|CKINV|INV)", master):
                pending.append(design.pins[load]["Y"])
            elif re.match(r"^(SDF|DFF)", master) and pin == "CLK" and not SPARE.match(plain(load)):
                leaves.setdefault(net, []).append(load)
    print(f"free-running core_clk leaves: {len(leaves)}")

    # copies of the inverted reset along the reset tree, by polarity
    reset_root = output_net("u_core_reset.rst$_DFF_P_")
    reset_copies = []
    pending = [(reset_root, True)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if inverted:
            points = [layout.at(name) for name, _ in design.drivers.get(net, [])]
            reset_copies.append((net, points[0]))
        for load, pin in design.loads.get(net, []):
            master = design.masters[load]
            if re.match(r"^(BUF|HB)", master) and not plain(load).startswith("eco1_tap"):
                pending.append((design.pins[load]["Y"], inverted))
            elif re.match(r"^INV", master) and not plain(load).startswith("eco1_"):
                pending.append((design.pins[load]["Y"], not inverted))
    print(f"inverted reset copies on the reset tree: {len(reset_copies)}")

    functions = liberty_functions(args.liberty, set(design.masters[name] for name in design.pins
                                                     if plain(name).startswith("eco1_")))

    def evaluate(net, values, depth=0):
        if net in values:
            return values[net]
        drivers = design.drivers.get(net, [])
        if not drivers or depth > 12:
            raise KeyError(net)
        name, _ = drivers[0]
        master = design.masters[name]
        if master not in functions:
            raise KeyError(net)
        _, expression = functions[master]
        pins = {pin: evaluate(other, values, depth + 1) for pin, other in design.pins[name].items()
                if pin in FUNCTION_PINS}
        return eval(expression, {}, pins) & 1

    lines = ["# Spare cell connections of the 1.2 metal-only fix, written by scripts/eco2_plan.py; do not edit",
             f"# 1.1 netlist: {args.netlist}", f"# fix logic: {args.fix}", "", "set eco2_moves {"]
    table = []
    spliced = {}
    shift_inputs = {}
    fix_gates = list(fix.pins)
    for engine in range(ENGINES):
        heap = HEAP.format(engine=engine)
        owed = [output_net(f"{heap}drops_owed_q[{bit}]$_DFF_P_") for bit in range(3)]
        last = [output_net(f"{heap}drops_owed_last[{bit}]$_DFF_P_") for bit in range(3)]
        drop = output_net(f"{heap}drop$_DFF_P_")
        anchor = centroid([layout.at(inst(f"{heap}drops_owed_q[{bit}]$_DFF_P_")) for bit in range(3)])

        # the drop event of 1.1, found by its function: drop and no fewer
        # owed, or its complement
        event = None
        inputs = owed + last + [drop]
        for name in design.pins:
            if not plain(name).startswith("eco1_") or plain(name).startswith("eco1_tap"):
                continue
            net = design.pins[name].get("Y")
            if not net:
                continue
            agree = 0
            for code in range(128):
                values = {}
                bits = [(code >> index) & 1 for index in range(7)]
                for index, source in enumerate(inputs):
                    values[source] = 1 - bits[index]
                    values[tap_of(source)] = 1 - bits[index]
                q = bits[0] | bits[1] << 1 | bits[2] << 2
                l_value = bits[3] | bits[4] << 1 | bits[5] << 2
                want = int(bits[6] == 1 and q >= l_value)
                try:
                    agree += evaluate(net, values) == want
                except KeyError:
                    agree = -1
                    break
            if agree in (0, 128):
                event = (name, net, agree == 0)
                break
        if event is None:
            raise SystemExit(f"eco2_plan: engine {engine}: no 1.1 net computes the drop event")

        # the adder's reads of the owed count's bit 2
        adder = [(load, pin) for load, pin in design.loads.get(owed[2], [])
                 if not plain(load).startswith("eco1_") and pin != "SI"]
        if not adder:
            raise SystemExit(f"eco2_plan: engine {engine}: nothing reads drops_owed_q[2] outside the 1.1 fix")

        # binding of the fix's ports
        prefix = f"eco2_e{engine}_"
        bound = {}
        for bit in range(3):
            bound[f"owed_n[{bit}]"] = tap_of(owed[bit])
        for bit in range(2):
            bound[f"last_n[{bit}]"] = last[bit]
        bound["drop_n"] = tap_of(drop)
        bound["rst_n"] = "reset"
        bound["drop_event"] = prefix + "drop_event" if event[2] else event[1]
        bound["low2_n"] = prefix + "low2_n"
        for bit in range(6):
            bound[f"fours_n[{bit}]"] = prefix + f"fours_n_{bit}"
            bound[f"fours_next[{bit}]"] = prefix + f"fours_next_{bit}"

        def net_of(net):
            net = net.strip()
            return bound.get(net, prefix + re.sub(r"\W", "_", net))

        fixed = {}
        for port in ("owed_n[0]", "owed_n[1]", "owed_n[2]", "last_n[0]", "last_n[1]", "drop_n"):
            fixed[bound[port]] = net_place(bound[port])
        fixed[event[1]] = [layout.at(name) for name, _ in design.loads[event[1]]]
        fixed[bound["low2_n"]] = [layout.at(name) for name, _ in adder]

        # cells of this copy: the fix's gates and six flops
        cells = {}
        for name in fix_gates:
            cells[prefix + plain(name)] = (fix.masters[name], {pin: net_of(net) for pin, net in fix.pins[name].items()})
        if event[2]:
            cells[prefix + "drop_event_n"] = ("INVx1_ASAP7_75t_L", {"A": bound["drop_event"], "Y": event[1]})
        for bit in range(6):
            cells[prefix + f"fours_{bit}"] = ("SDFHx1_ASAP7_75t_L",
                                             {"D": bound[f"fours_next[{bit}]"], "QN": bound[f"fours_n[{bit}]"]})
        members = {}
        for cell, (_, pins) in cells.items():
            for net in pins.values():
                members.setdefault(net, []).append(cell)

        # places: relaxed toward the fixed pins, then each cell takes the
        # nearest free spare of its type, those on the adder's path first
        where = {cell: anchor for cell in cells}
        for _ in range(30):
            for cell, (_, pins) in cells.items():
                points = []
                for net in pins.values():
                    points += fixed.get(net, [])
                    points += [where[other] for other in members[net] if other != cell]
                if points:
                    where[cell] = centroid(points)
        critical = set()
        pending = [bound["low2_n"]]
        while pending:
            net = pending.pop()
            for cell, (master, pins) in cells.items():
                out = pins.get("Y")
                if out == net and cell not in critical:
                    critical.add(cell)
                    pending += [other for pin, other in pins.items() if pin != "Y"]
        order = sorted(cells, key=lambda cell: (cell not in critical, distance(where[cell], anchor)))
        taken = {}
        for cell in order:
            master = cells[cell][0]
            pins = cells[cell][1]
            points = []
            for net in pins.values():
                points += fixed.get(net, [])
                points += [layout.at(taken[other]) if other in taken else where[other]
                           for other in members[net] if other != cell]
            target = centroid(points) if points else where[cell]
            best = min((spare for spare, value in spares.items() if value[0] == master),
                       key=lambda spare: distance(spares[spare][1], target), default=None)
            if best is None:
                raise SystemExit(f"eco2_plan: no free {master} left for {cell}")
            taken[cell] = best
            del spares[best]

        # connections
        # A reset pin joins the nearest copy of the inverted reset.
        for cell, (master, pins) in cells.items():
            spare = taken[cell]
            for pin, net in pins.items():
                if net == "reset":
                    net = min(reset_copies, key=lambda copy: distance(copy[1], layout.at(spare)))[0]
                lines.append(f"  {{{plain(spare)}}} {pin} {{{net}}}")
        for load, pin in adder:
            lines.append(f"  {{{plain(load)}}} {pin} {{{bound['low2_n']}}}")
        lines.append(f"  {{{plain(event[0])}}} Y {{}}")

        # The copy of the owed count's last value keeps two bits in 1.2. The
        # third flop of 1.1 stays, with its data pin tied low at the nearest
        # cluster, so that it holds 0, as the RTL has it.
        third = inst(f"{heap}drops_owed_last[2]$_DFF_P_")
        tie = min(tie_nets, key=lambda item: distance(item[1], layout.at(third)))[0]
        lines.append(f"  {{{plain(third)}}} D {{{tie}}}")

        # clocks and scan
        for bit in range(6):
            spare = taken[prefix + f"fours_{bit}"]
            here = layout.at(spare)
            leaf = min(leaves, key=lambda net: min(distance(layout.at(sink), here) for sink in leaves[net]))
            neighbour = min((sink for sink in leaves[leaf] if design.masters[sink].startswith("SDF")),
                            key=lambda sink: distance(layout.at(sink), here))
            # a second flop ahead of the same neighbour goes ahead of the first
            shift_in = shift_inputs.get(neighbour, design.pins[neighbour]["SI"])
            shift_inputs[neighbour] = bound[f"fours_n[{bit}]"]
            shift_enable = design.pins[neighbour]["SE"]
            lines.append(f"  {{{plain(spare)}}} CLK {{{leaf}}}")
            lines.append(f"  {{{plain(spare)}}} SI {{{shift_in}}}")
            lines.append(f"  {{{plain(spare)}}} SE {{{shift_enable}}}")
            lines.append(f"  {{{plain(neighbour)}}} SI {{{bound[f'fours_n[{bit}]']}}}")
            chain = chain_of(design, neighbour)
            spliced[chain] = spliced.get(chain, 0) + 1
            table.append((engine, f"fours_{bit}", plain(spare), spares_cluster(spare), layout.at(spare),
                          f"scan ahead of {plain(neighbour)} on chain {chain}, clock {leaf}"))

        for cell in sorted(cells):
            spare = taken[cell]
            if cells[cell][0].startswith("SDF"):
                continue
            reach = max((distance(layout.at(spare), point) for net in cells[cell][1].values()
                         for point in fixed.get(net, [])), default=0.0)
            table.append((engine, cell[len(prefix):], plain(spare), spares_cluster(spare), layout.at(spare),
                          f"{reach:.1f} um to the farthest 1.1 pin it reads or drives" if reach else "spares only"))
        print(f"engine {engine}: event net {event[1]}{' (complement)' if event[2] else ''} (driver {plain(event[0])}), "
              f"{len(adder)} adder pins, {len(cells)} spares")

    lines.append("}")
    lines.append("")
    lines.append("set eco2_used {")
    for row in table:
        lines.append(f"  {{{row[2]}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # chain report of 1.2
    with open(args.chains) as source, open(args.chains_out, "w") as target:
        for line in source:
            match = re.match(r"^chain\s+(\d+)\s+\S+\s+[HL]\s+(\d+) flops", line)
            if match and int(match.group(1)) in spliced:
                index = int(match.group(1))
                grown = int(match.group(2)) + spliced[index]
                line = re.sub(r"(\d+) flops", f"{grown:4d} flops", line, count=1).rstrip("\n")
                line += f", {spliced[index]} of them spare flops taken by the 1.2 fix\n"
            target.write(line)

    for row in table:
        print(f"  engine {row[0]} {row[1]:<14} {row[2]:<28} cluster {row[3]:<8} at ({row[4][0]:.2f}, {row[4][1]:.2f}) {row[5]}")


def spares_cluster(name):
    match = SPARE.match(plain(name))
    return f"r{match.group(1)}_c{match.group(2)}"


def chain_of(design, flop):
    """Scan chain index of a flop, walked back along the shift inputs."""
    net = design.pins[flop]["SI"]
    for _ in range(200000):
        if net.startswith("scan_in["):
            return int(net[len("scan_in["):-1])
        drivers = design.drivers.get(net, [])
        if not drivers:
            raise SystemExit(f"eco2_plan: shift input of {flop} leads to {net}, which nothing drives")
        name, _ = drivers[0]
        master = design.masters[name]
        if master.startswith("SDF"):
            net = design.pins[name]["SI"]
        elif re.match(r"^(BUF|INV|HB)", master):
            net = design.pins[name]["A"]
        else:
            raise SystemExit(f"eco2_plan: shift path of {flop} passes {master}")
    raise SystemExit(f"eco2_plan: shift path of {flop} does not end")


if __name__ == "__main__":
    main()
