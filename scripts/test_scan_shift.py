#!/usr/bin/env python3
"""The scan shift check must pass the final netlist and fail a copy with two scan inputs swapped."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

from netlist import Netlist, asap7_output
from scan_shift import trace

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.py")


def run(netlist, report, out, simulator, spares=None):
    command = [sys.executable, CHECK, "--netlist", netlist, "--report", report, "--out", out,
               "--simulator", simulator]
    if spares:
        command += ["--spares", spares]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines


def swap_scan_inputs(text, first, second, first_net, second_net):
    """Swap the SI nets of two flops in the netlist text."""
    for name, old, new in ((first, first_net, second_net), (second, second_net, first_net)):
        start = text.index(f" {name} ")
        end = text.index(";", start)
        statement = text[start:end]
        patched = re.sub(r"\.SI\(\s*" + re.escape(old) + r"\s*\)", f".SI({new} )" if new.startswith("\\")
                         else f".SI({new})", statement, count=1)
        if patched == statement:
            raise ValueError(f"no .SI({old}) on {name}")
        text = text[:start] + patched + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--report", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan_test")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""))
    parser.add_argument("--chains", type=int, nargs=2, default=[3, 20])
    parser.add_argument("--positions", type=int, nargs=2, default=[500, 700])
    parser.add_argument("--spares", help="name pattern of spare cells, whose scan flops join no chain")
    args = parser.parse_args()
    failures = 0

    # the final netlist as it is
    code, lines = run(args.netlist, args.report, os.path.join(args.out, "good"), args.simulator, args.spares)
    print(f"final netlist: exit {code}: {lines[-1] if lines else '(no output)'}")
    if code != 0 or not lines or "PASS" not in lines[-1]:
        print("error: the check fails the final netlist, so a failure on the copy would prove nothing")
        return 1

    # two chains crossed
    netlist = Netlist(args.netlist)
    netlist.connect(asap7_output)
    first_chain, second_chain = args.chains
    first = trace(netlist, first_chain, len(netlist.masters))[0][args.positions[0]]
    second = trace(netlist, second_chain, len(netlist.masters))[0][args.positions[1]]
    first_net, second_net = netlist.pins[first]["SI"], netlist.pins[second]["SI"]
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "final_swapped.v")
        with open(copy, "w") as out:
            out.write(swap_scan_inputs(open(args.netlist).read(), first, second, first_net, second_net))
        print(f"swapped the scan inputs of {first} (chain {first_chain}) and {second} (chain {second_chain})")
        code, lines = run(copy, args.report, os.path.join(args.out, "swapped"), args.simulator, args.spares)
    for line in lines:
        if line.startswith("simulation:") or "DISAGREES" in line or line.startswith("check-scan"):
            print(f"  {line}")
    wrong = {int(number) for number in re.findall(r"^simulation: chain (\d+): FAIL", "\n".join(lines), re.M)}
    if code == 0 or not lines or "FAIL" not in lines[-1]:
        print("error: the check passed a netlist with two chains crossed")
        failures += 1
    elif wrong != set(args.chains):
        print(f"error: the simulation failed chains {sorted(wrong)}, not exactly {args.chains}")
        failures += 1

    print(f"test-check-scan: {2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
