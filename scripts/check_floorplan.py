#!/usr/bin/env python3
"""Holds a placed DEF and the flow's floorplan settings to the floorplan and scan targets."""

import argparse
import bisect
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict

# targets of the floorplan
# The outline is frozen: a core of 625 rows of 4,688 sites (253.152 x
# 168.750 um) and a die six rows larger all round. The netlist's starting
# utilization is reported and may not pass 70%, which leaves the tree and
# the repairs their room under the placed limit.
CORE_UM = (253.152, 168.750)
DIE_UM = (256.392, 171.990)
MAX_START_UTILIZATION = 0.70
MAX_PLACED_UTILIZATION = 0.80
TOP_LAYER = "M7"
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
TAP_DISTANCE = 30.0
MAX_CHAIN = 1200
MACRO_ROLES = ("u_sram_lo", "u_sram_hi", "u_sram_path", "u_sram_resid", "u_sram_l4", "u_sram_l5")
QUADRANTS = {0: ("west", "north"), 1: ("west", "south"), 2: ("east", "north"), 3: ("east", "south")}


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.nets = {}
        self.layers_used = set()
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def _records(section):
        return [record.strip() for record in re.split(r";\s*\n", section) if record.strip().startswith("-")]

    def _components(self, section):
        for record in self._records(section):
            head = re.match(r"-\s+(\S+)\s+(\S+)", record)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            name, master = head.groups()
            status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
            self.components[name] = {
                "master": master, "status": status, "x": float(x) / self.units,
                "y": float(y) / self.units, "orient": orient}

    def _pins(self, section):
        for record in self._records(section):
            name = record.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            net = re.search(r"\+\s+NET\s+(\S+)", record)
            pin = {"net": net.group(1) if net else None, "layer": None, "x": None, "y": None}
            if layer and place:
                pin["layer"] = layer.group(1)
                pin["x"] = float(place.group(1)) / self.units
                pin["y"] = float(place.group(2)) / self.units
                self.layers_used.add(pin["layer"])
            self.pins[name] = pin

    def _blockages(self, section):
        for record in self._records(section):
            kind = "placement" if record.startswith("- PLACEMENT") else re.search(r"LAYER\s+(\S+)", record).group(1)
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                self.blockages.append((kind, [float(v) / self.units for v in rect]))

    def _special(self, section):
        """Wire segments and vias of the supply nets, as (layer, box)."""
        for record in self._records(section):
            for part in re.split(r"\+ ROUTED|\n\s*NEW", record)[1:]:
                words = re.sub(r"\+ SHAPE \S+", "", part).split()
                if not words:
                    continue
                layer, width = words[0], float(words[1]) / self.units
                self.layers_used.add(layer)
                points = []
                previous = None
                rest = " ".join(words[2:])
                for token in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z]\S*)", rest):
                    if token[2]:
                        via = token[2]
                        if previous:
                            self.special.append(("via:" + via, previous))
                        continue
                    x = previous[0] if token[0] == "*" else float(token[0]) / self.units
                    y = previous[1] if token[1] == "*" else float(token[1]) / self.units
                    previous = (x, y)
                    points.append(previous)
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width / 2
                    self.special.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))

    def _nets(self, section):
        for record in self._records(section):
            name = record.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])


def read_lef(paths):
    sizes, classes, routing = {}, {}, []
    for path in paths:
        macro = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and macro is None:
                routing.append(layer)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, routing


def overlaps(a, b, tolerance=1e-4):
    """True if two boxes share area; boxes that only touch do not."""
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", help="name pattern of spare cells, whose scan flops join no chain")
    args = parser.parse_args()

    design = Def(args.def_path)
    plan = json.load(open(args.plan))
    sizes, classes, routing = read_lef(args.lef)
    checks = Checks()
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    missing = sorted({c["master"] for c in design.components.values()} - set(sizes))
    if missing:
        sys.exit(f"error: no LEF size for {', '.join(missing[:5])}")

    # outline
    core_size = (round(core[2] - core[0], 3), round(core[3] - core[1], 3))
    checks.check("frozen core", core_size == CORE_UM, f"{core_size[0]:.3f} x {core_size[1]:.3f} um against "
                 f"{CORE_UM[0]:.3f} x {CORE_UM[1]:.3f} um")
    checks.check("frozen die", (round(width, 3), round(height, 3)) == DIE_UM, f"{width:.3f} x {height:.3f} um")
    start = (plan["cell_area"] + plan["scan_area"] + plan["macro_area"]) / core_area
    checks.check("starting utilization", start <= MAX_START_UTILIZATION,
                 f"{100 * start:.1f} % of the frozen core, at most {100 * MAX_START_UTILIZATION:.0f} %")
    checks.check("die from the settings", [round(v, 3) for v in plan["die"]] == [round(v, 3) for v in die],
                 f"{width:.3f} x {height:.3f} um")

    # utilization after placement
    # Fill and decap cells, which a routed DEF holds, are not counted.
    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        w, h = sizes[component["master"]]
        if classes.get(component["master"], "").startswith("BLOCK"):
            macros += w * h
        else:
            cells += w * h
    placed = (cells + macros) / core_area
    checks.check("placed utilization", placed <= MAX_PLACED_UTILIZATION,
                 f"{100 * placed:.1f} % of the core (cells {cells:.0f} um2, macros {macros:.0f} um2), at most {100 * MAX_PLACED_UTILIZATION:.0f} %")
    unplaced = [n for n, c in design.components.items() if c["status"] == "UNPLACED"]
    checks.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")

    # keep-out
    keepout = plan["keepout"]
    side_x, side_y = keepout[2] - keepout[0], keepout[3] - keepout[1]
    tenth = width / 10
    checks.check("keep-out size", tenth <= side_x < tenth + 0.1 and tenth <= side_y < tenth + 0.3,
                 f"{side_x:.3f} x {side_y:.3f} um for a tenth of {width:.3f} um")
    checks.check("keep-out at the north-east corner", abs(keepout[2] - die[2]) < 1e-3 and abs(keepout[3] - die[3]) < 1e-3)
    inside = []
    for name, component in design.components.items():
        w, h = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps((component["x"], component["y"], component["x"] + w, component["y"] + h), keepout):
            inside.append(name)
    checks.check("no instance in the keep-out", not inside, ", ".join(inside[:5]))
    shapes = [(layer, box) for layer, box in design.special if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    checks.check("no M1-M4 shape in the keep-out", not shapes,
                 ", ".join(f"{layer} at {box[0]:.2f},{box[1]:.2f}" for layer, box in shapes[:5]))
    covered = {kind for kind, box in design.blockages if box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
               and box[2] >= min(keepout[2], core[2]) - 1e-3 and box[3] >= min(keepout[3], core[3]) - 1e-3}
    checks.check("keep-out blockages", covered >= {"placement", *KEEPOUT_LAYERS}, f"present: {sorted(covered)}")

    # pins
    def side(pin):
        if abs(pin["x"] - die[0]) < 0.5:
            return "west"
        if abs(pin["x"] - die[2]) < 0.5:
            return "east"
        if abs(pin["y"] - die[1]) < 0.5:
            return "south"
        if abs(pin["y"] - die[3]) < 0.5:
            return "north"
        return "inside"

    def pin_rule(label, pattern, edge, layer, test):
        names = [n for n in design.pins if re.match(pattern, n)]
        wrong = [n for n in names if design.pins[n]["layer"] is None or side(design.pins[n]) != edge
                 or design.pins[n]["layer"] != layer or not test(design.pins[n])]
        checks.check(f"pins {label}", names and not wrong, f"{len(names)} pins" + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))

    middle = (die[1] + die[3]) / 2
    pin_rule("fct_* on the upper west edge, M4", r"fct_", "west", "M4", lambda p: p["y"] > middle)
    pin_rule("vec_* on the lower west edge, M4", r"vec_", "west", "M4", lambda p: p["y"] < middle)
    pin_rule("dec_* on the east edge below the keep-out, M4", r"dec_", "east", "M4", lambda p: p["y"] < keepout[1])
    centre = (die[0] + die[2]) / 2
    pin_rule("AHB on the south edge near the centre, M5", r"h(sel|addr|trans|write|size|burst|prot|wdata|ready|readyout|rdata|resp)\b",
             "south", "M5", lambda p: abs(p["x"] - centre) < width / 8)
    high = [n for n, p in design.pins.items() if p["layer"] and p["layer"] not in routing[:routing.index(TOP_LAYER) + 1]]
    checks.check("pins on M7 or below", not high, ", ".join(high[:5]))

    # macros
    found = {}
    for name, component in design.components.items():
        if not component["master"].startswith("fakeregfile"):
            continue
        plain = name.replace("\\", "")
        match = re.search(r"g_engine\[(\d+)\][./]u_engine[./].*(u_sram_\w+)[./]u_macro$", plain)
        if match:
            found[(int(match.group(1)), match.group(2))] = component
    checks.check("24 register files by engine and role", len(found) == 24 and all(
        (e, r) in found for e in range(4) for r in MACRO_ROLES), f"{len(found)} found")
    upright = [k for k, c in found.items() if c["orient"] not in ("N", "FN")]
    checks.check("register files upright", not upright, str(upright[:4]))
    band = plan["band"]
    for engine, (east_west, north_south) in QUADRANTS.items():
        members = [(r, found[(engine, r)]) for r in MACRO_ROLES if (engine, r) in found]
        if len(members) != 6:
            continue
        boxes = {}
        for role, c in members:
            w, h = sizes[c["master"]]
            boxes[role] = (c["x"], c["y"], c["x"] + w, c["y"] + h)
        # The flow moves each macro by less than one M4 pitch (48 nm) so that
        # its pins sit on tracks, so the row lies within that of the edge.
        edge_ok = all(abs(b[3] - core[3]) < 0.048 for b in boxes.values()) if north_south == "north" else \
            all(abs(b[1] - core[1]) < 0.048 for b in boxes.values())
        side_ok = all((b[2] <= centre + 1e-3) if east_west == "west" else (b[0] >= centre - 1e-3) for b in boxes.values())
        checks.check(f"engine {engine} row on the {north_south} edge of the {north_south}-{east_west} quadrant", edge_ok and side_ok)
        pairs_ok = True
        for first, second in zip(MACRO_ROLES[0::2], MACRO_ROLES[1::2]):
            a, b = found[(engine, first)], found[(engine, second)]
            # a mirrored macro has its pins on the right, a plain one on the left
            facing = a["orient"] == "FN" and b["orient"] == "N" and boxes[first][2] < boxes[second][0]
            pairs_ok = pairs_ok and facing
        checks.check(f"engine {engine} pairs face across their pin channels", pairs_ok)
        if engine == 2:
            end = max(b[2] for b in boxes.values())
            checks.check("north-east row short of the keep-out", end <= keepout[0], f"row ends at {end:.2f}, keep-out at {keepout[0]:.2f}")
    in_band = [k for k, c in found.items() if overlaps((c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1]), band)]
    checks.check("centre band free of macros", not in_band, str(in_band[:4]))

    # routing layers
    allowed = routing[:routing.index(TOP_LAYER) + 1]
    above = sorted(layer for layer in design.layers_used if layer not in allowed)
    checks.check("nothing above M7", not above and not {"M8", "M9"} & set(routing), ", ".join(above))

    # taps
    taps = defaultdict(list)
    for component in design.components.values():
        if classes.get(component["master"]) == "CORE WELLTAP":
            taps[round(component["y"], 3)].append(component["x"] + sizes[component["master"]][0] / 2)
    for row in taps.values():
        row.sort()
    far = []
    for name, component in design.components.items():
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK") or kind == "CORE WELLTAP":
            continue
        row = taps.get(round(component["y"], 3), [])
        centre_x = component["x"] + sizes[component["master"]][0] / 2
        at = bisect.bisect_left(row, centre_x)
        nearest = min([abs(row[i] - centre_x) for i in (at - 1, at) if 0 <= i < len(row)], default=math.inf)
        if nearest > TAP_DISTANCE:
            far.append(name)
    checks.check("every cell within 30 um of a tap in its row", not far, f"{len(far)} cells, such as {', '.join(far[:3])}" if far else "")

    # scan
    # Synchronizer flops stay plain and off the chains, those without a
    # clear too (instances u_sync_*, as the scan swap keeps them).
    plain = [n for n, c in design.components.items() if re.match(r"DFF[HL]Q", c["master"])
             and not re.search(r"(^|\.)u_sync_[^.]*\.[^.]*$", n.replace("\\", ""))]
    checks.check("no plain flop left outside the synchronizers", not plain,
                 f"{len(plain)}, such as {', '.join(plain[:3])}" if plain else "")
    pin_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    loads = defaultdict(list)
    buffers = defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            if pin == "SI":
                loads[net].append(component)
            elif pin == "A" and re.match(r"(BUF|HB|INV)", design.components.get(component, {}).get("master", "")):
                buffers[net].append(component)

    def next_flop(net):
        """The scan flop that a shift net reaches, through the buffers and inverters of repair."""
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            if loads.get(net):
                return loads[net][0]
            queue.extend(pin_net.get((buffer, "Y")) for buffer in buffers.get(net, []))
        return None

    drivers = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (component, pin)

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in ("core_clk", "fab_clk"):
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            inputs = [pin_net.get((driver[0], p)) for p in ("CLK", "A")]
            net = next((n for n in inputs if n), None)
        return None

    scan_flops = {n for n, c in design.components.items() if c["master"].startswith("SDF")}
    if args.spares:
        spares = {n for n in scan_flops if fnmatch.fnmatchcase(n, args.spares)}
        scan_flops -= spares
        print(f"NOTE {len(spares)} spare scan flops ({args.spares}) are on no chain by design")
    chained = set()
    lengths = []
    mixed = []
    broken = []
    for name in sorted(design.pins):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        net = design.pins[name]["net"]
        length = 0
        domains = set()
        while next_flop(net):
            flop = next_flop(net)
            if flop in chained:
                broken.append(name)
                break
            chained.add(flop)
            domains.add((clock_of(flop), design.components[flop]["master"][3]))
            length += 1
            net = pin_net.get((flop, "QN"))
        if length:
            lengths.append(length)
            if len(domains) > 1:
                mixed.append(name)
    missed = scan_flops - chained
    checks.check("every scan flop on a chain", not missed and not broken,
                 f"{len(chained)} of {len(scan_flops)} on {len(lengths)} chains" + (f", looped at {broken[:3]}" if broken else ""))
    checks.check("chains within 1,200 flops", lengths and max(lengths) <= MAX_CHAIN, f"longest {max(lengths, default=0)}")
    checks.check("chains within one clock domain and edge", not mixed, ", ".join(mixed[:4]))

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
