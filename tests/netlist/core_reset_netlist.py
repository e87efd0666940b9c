#!/usr/bin/env python3
"""Simulation inputs of the core reset test on a netlist, and its gated-clock copy."""

import argparse
import glob
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from netlist import Netlist, asap7_output  # noqa: E402
from scan_shift import cell_models  # noqa: E402

GATE = "ICGx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"


def files(args):
    """Cell models of the netlist's masters and the file list."""
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    netlist = Netlist(args.netlist)
    cell_models(args.kit, set(netlist.masters.values()), os.path.join(out, "cells.v"))
    macros = sorted(glob.glob(os.path.join(ROOT, "macros", "*.v")))
    with open(os.path.join(out, "files.f"), "w") as listing:
        for path in [os.path.join(out, "cells.v"), *macros, args.netlist,
                     os.path.join(ROOT, "tb", "kohuhu_sd_tb_ahb.sv"), os.path.join(HERE, "core_reset_tb.sv")]:
            listing.write(os.path.abspath(path) + "\n")
    print(f"{out}/files.f: {len(netlist.masters)} cells, {len(set(netlist.masters.values()))} masters")
    return 0


def plain(name):
    """Instance name without the escape."""
    return name.lstrip("\\")


def find_flop(netlist, name):
    """The flop that a register or instance name stands for."""
    matches = [instance for instance in netlist.masters
               if "CLK" in netlist.pins[instance]
               and re.fullmatch(re.escape(name) + r"(\$\S*)?", plain(instance))]
    if len(matches) != 1:
        raise ValueError(f"{name}: {len(matches)} clocked cells match, expected one")
    return matches[0]


def clock_tree(netlist, port):
    """Nets that a clock port reaches through buffers and inverters."""
    nets = set()
    pending = [port]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if re.match(r"^(BUF|INV|HB)", netlist.masters[instance]) and pin == "A":
                pending.append(netlist.pins[instance]["Y"])
    return nets


def gated_nets(netlist, tree):
    """Output nets of clock gates whose clock comes from the tree."""
    return sorted(netlist.pins[instance]["GCLK"] for net in tree for instance, pin in netlist.loads.get(net, [])
                  if netlist.masters[instance].startswith("ICG") and pin == "CLK")


def repin(text, instance, net):
    """Move the CLK pin of one instance statement onto net."""
    start = text.index(f" {instance} ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".CLK({net})", text[start:end], count=1)
    if count != 1:
        raise ValueError(f"{instance}: no CLK pin")
    return text[:start] + statement + text[end:]


def gate(args):
    """Copy of the netlist with the named flops below a fabric clock gate."""
    netlist = Netlist(args.netlist)
    netlist.connect(asap7_output)
    flops = [find_flop(netlist, name) for name in args.flops]
    text = open(args.netlist).read()

    # existing gate first
    target = args.leaf
    if not target:
        gated = gated_nets(netlist, clock_tree(netlist, args.clock))
        if gated:
            target = gated[0]
            print(f"gate: {args.clock} has {len(gated)} gated nets, {target} taken")

    # Without a gate on the fabric clock, one is added on the flops' own leaf.
    # It opens only in the data phase of an AHB write, as a gate of the
    # read-write registers would, and test_mode opens it like every gate.
    if not target:
        enable = find_flop(netlist, args.enable_flop)
        inverted = netlist.pins[enable]["QN"]
        leaf = netlist.pins[flops[0]]["CLK"]
        target = "write_gate_clk"
        added = (f" wire write_gate_enable;\n wire {target};\n"
                 f" {INVERTER} write_gate_inverter (.A({inverted}),\n    .Y(write_gate_enable));\n"
                 f" {GATE} write_gate (.CLK({leaf}),\n    .ENA(write_gate_enable),\n"
                 f"    .GCLK({target}),\n    .SE(test_mode));\n")
        end = text.rindex("endmodule")
        text = text[:end] + added + text[end:]
        print(f"gate: {args.clock} has no clock gate, {GATE} write_gate added on {leaf}, "
              f"enabled by {plain(enable)}")

    for flop in flops:
        text = repin(text, flop, target)
        print(f"gate: {plain(flop)} moved from {netlist.pins[flop]['CLK']} to {target}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("files", help="cell models and file list for the simulator")
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))

    gated = commands.add_parser("gate", help="copy of a netlist with flops moved below a clock gate")
    gated.add_argument("--netlist", required=True)
    gated.add_argument("--out", required=True)
    gated.add_argument("--flops", nargs="+", required=True,
                       help="register or instance names, without the synthesis suffix")
    gated.add_argument("--leaf", help="clock net to move them to, instead of a gated net of --clock")
    gated.add_argument("--clock", default="fab_clk")
    gated.add_argument("--enable-flop", default="u_regs.u_fab.write_phase")

    args = parser.parse_args()
    try:
        return files(args) if args.command == "files" else gate(args)
    except (OSError, ValueError) as error:
        print(f"{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
