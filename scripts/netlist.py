"""Reader for the flat gate-level netlists that the layout writes."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Netlist:
    """Instances of one flat module, with the loads and driver of each net."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(";", 1)[1] if "module" in text else text
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
            width = match.group(2)
            for name in match.group(3).split(","):
                name = name.strip()
                if width:
                    high, low = (int(bound) for bound in width.strip()[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in KEYWORDS:
                continue
            name = name.strip()
            self.masters[name] = master
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = net.strip()
            self.pins[name] = pins
        starts = len(re.findall(r"^\s*(?!(?:input|output|inout|wire|assign|module)\b)[A-Za-z_]\w*\s+\S+\s*\(", body, re.M))
        if starts != len(self.masters):
            raise ValueError(f"{path}: {starts} instance statements but {len(self.masters)} parsed")

    def connect(self, outputs):
        """Index loads and drivers. outputs(master, pin) tells output pins."""
        for name, pins in self.pins.items():
            master = self.masters[name]
            for pin, net in pins.items():
                if outputs(master, pin):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def asap7_output(master, pin):
    """Output pins of the ASAP7 cells and the register file macros."""
    if master.startswith("fakeregfile"):
        return pin.startswith("rdata_out")
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def flavour(master):
    """Threshold flavour from the cell name: LVT, SLVT, RVT or None."""
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return {"L": "LVT", "SL": "SLVT", "R": "RVT"}[match.group(1)] if match else None
