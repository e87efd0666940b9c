#!/usr/bin/env python3
"""Logic that a functional ECO adds to a routed database.

Compares a synthesis of the patched RTL with the frozen design's final
netlist. Registers, clock gates and macros keep their names from RTL to
layout, so every instance of that kind that the final netlist already has is
a fixed point. From each new register's data and clock pins, and from each
new output port, the fan-in cone of the patched synthesis is walked back to
those fixed points (or to ports), and every gate on the way is new. The
result is a Tcl file of the cells to create and the connections to make,
which the ECO script reads.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist, asap7_output  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_(L|SL)$")
DRIVE = re.compile(r"^(?P<function>[A-Z0-9]+)x(?P<drive>\d+(p\d+)?)(?P<tail>f?_ASAP7_75t_(L|SL))$")


def smallest_drives(lef_files):
    """Function and flavour to the weakest whole drive that the libraries have."""
    smallest = {}
    for path in lef_files:
        for master in re.findall(r"^MACRO (\S+)", open(path).read(), re.M):
            match = DRIVE.match(master)
            if not match or "p" in match.group("drive"):
                continue
            key = (match.group("function"), match.group("tail"))
            drive = int(match.group("drive"))
            if key not in smallest or drive < smallest[key][0]:
                smallest[key] = (drive, master)
    return {key: master for key, (drive, master) in smallest.items()}
CONSTANTS = {"1'b0": "low", "1'h0": "low", "1'b1": "high", "1'h1": "high"}


def tcl_word(text):
    """A netlist name as one Tcl word, without Verilog's escape."""
    if text.startswith("\\"):
        text = text[1:]
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--frozen", required=True, help="final netlist of the frozen design")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the added gates and nets")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the weakest drive of each gate")
    parser.add_argument("--max-cells", type=int, default=2000, help="fail beyond this many added cells")
    args = parser.parse_args()

    weakest = smallest_drives(args.lef)
    patched = Netlist(args.patched)
    patched.connect(asap7_output)
    frozen = Netlist(args.frozen)
    frozen.connect(asap7_output)

    # fixed points and what is new
    fixed = {name for name, master in patched.masters.items()
             if SEQUENTIAL.match(master) and name in frozen.masters}
    new_registers = sorted(name for name, master in patched.masters.items()
                           if SEQUENTIAL.match(master) and name not in frozen.masters)
    new_ports = sorted(port for port, direction in patched.ports.items() if port not in frozen.ports)
    lost = sorted(name for name, master in frozen.masters.items()
                  if SEQUENTIAL.match(master) and name not in patched.masters)
    if lost:
        sys.exit(f"eco_cones: registers of the frozen design that the patched synthesis lacks: {', '.join(lost[:10])}")
    for port in new_ports:
        if patched.ports[port] != "output":
            sys.exit(f"eco_cones: new port {port} is an {patched.ports[port]}; only new outputs are handled")

    # Each net of the patched netlist becomes either a net of the frozen
    # design (found through the pin of a fixed point that drives it) or a new
    # net of the ECO.
    gates = {}
    net_map = {}
    order = []

    def frozen_net(instance, pin):
        net = frozen.pins[instance].get(pin)
        if net is None:
            sys.exit(f"eco_cones: {instance}/{pin} is unconnected in the frozen netlist")
        return net

    def resolve(net):
        if net in net_map:
            return net_map[net]
        if net in CONSTANTS:
            net_map[net] = ("tie", CONSTANTS[net])
            return net_map[net]
        if net in patched.ports and patched.ports[net] == "input":
            net_map[net] = ("port", net)
            return net_map[net]
        drivers = patched.drivers.get(net, [])
        if len(drivers) != 1:
            sys.exit(f"eco_cones: net {net} has {len(drivers)} drivers in the patched netlist")
        instance, pin = drivers[0]
        if instance in fixed:
            net_map[net] = ("frozen", frozen_net(instance, pin), instance, pin)
            return net_map[net]
        if instance in new_registers:
            net_map[net] = ("new", f"{args.prefix}net_{len(net_map)}")
            return net_map[net]
        # Buffers of the synthesis served its own fanout. The copy drives
        # far fewer loads, so its gates read through them, and the layout's
        # repair buffers again where a copied net needs it.
        if BUFFER.match(patched.masters[instance]):
            net_map[net] = resolve(patched.pins[instance]["A"])
            return net_map[net]
        net_map[net] = ("new", f"{args.prefix}net_{len(net_map)}")
        if instance not in gates:
            gates[instance] = f"{args.prefix}{len(gates)}"
            for input_pin, input_net in patched.pins[instance].items():
                if not asap7_output(patched.masters[instance], input_pin):
                    resolve(input_net)
            order.append(instance)
        return net_map[net]

    for register in new_registers:
        for pin, net in patched.pins[register].items():
            if not asap7_output(patched.masters[register], pin):
                resolve(net)
    port_nets = {}
    for port in new_ports:
        port_nets[port] = resolve(port)

    if len(gates) > args.max_cells:
        sys.exit(f"eco_cones: {len(gates)} gates in the new cones, more than --max-cells {args.max_cells}")

    # Gates are copied at their weakest drive, so that they load the frozen
    # nets they read as little as possible; the layout's repair sizes up
    # where timing needs it.
    def copied_master(instance):
        master = patched.masters[instance]
        match = DRIVE.match(master)
        if match:
            return weakest.get((match.group("function"), match.group("tail")), master)
        return master

    # Tcl out
    lines = ["# Cells and connections of the functional ECO, written by scripts/eco_cones.py; do not edit",
             f"# patched synthesis: {args.patched}", f"# frozen netlist: {args.frozen}", ""]

    def endpoint(entry):
        kind = entry[0]
        if kind == "frozen":
            return f"frozen {tcl_word(entry[1])} {tcl_word(entry[2])} {entry[3]}"
        if kind == "new":
            return f"new {tcl_word(entry[1])}"
        return f"{kind} {tcl_word(entry[1])}"

    lines.append("set eco_registers {")
    for register in new_registers:
        lines.append(f"  {tcl_word(register)} {patched.masters[register]}")
    lines.append("}")
    lines.append("set eco_gates {")
    for instance in order:
        lines.append(f"  {tcl_word(gates[instance])} {copied_master(instance)} {tcl_word(instance)}")
    lines.append("}")

    lines.append("# instance, pin, endpoint: frozen NET DRIVER PIN, new NET, port NAME or tie low|high")
    lines.append("set eco_pins {")
    for register in new_registers:
        for pin, net in sorted(patched.pins[register].items()):
            if asap7_output(patched.masters[register], pin):
                if net in net_map:
                    lines.append(f"  {tcl_word(register)} {pin} {endpoint(net_map[net])}")
            else:
                lines.append(f"  {tcl_word(register)} {pin} {endpoint(net_map[net])}")
    for instance in order:
        for pin, net in sorted(patched.pins[instance].items()):
            if asap7_output(patched.masters[instance], pin):
                if net in net_map:
                    lines.append(f"  {tcl_word(gates[instance])} {pin} {endpoint(net_map[net])}")
            else:
                lines.append(f"  {tcl_word(gates[instance])} {pin} {endpoint(net_map[net])}")
    lines.append("}")
    lines.append("set eco_ports {")
    for port, entry in port_nets.items():
        lines.append(f"  {tcl_word(port)} {endpoint(entry)}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    fixed_inputs = sorted({entry[2] for entry in net_map.values() if entry[0] == "frozen"})
    masters = {}
    for instance in order:
        masters[copied_master(instance)] = masters.get(copied_master(instance), 0) + 1
    print(f"eco_cones: {len(new_registers)} new registers, {len(gates)} new gates, {len(new_ports)} new ports, "
          f"{len(fixed_inputs)} fixed points read")
    print("eco_cones: gates by cell: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
