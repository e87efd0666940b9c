#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some ports of its top module made into plain wires.

The equivalence check leaves out outputs that the RTL lacks in function,
such as the scan outputs that the layout drives.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
    if not start:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    header_end = text.index(");", start.end())
    end = text.index("endmodule", header_end)

    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not among the ports of {args.top}")
    header = ",".join(" " + name for name in names if name not in args.ports) + "\n"

    body = text[header_end:end]
    for port in args.ports:
        pattern = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)",
                             re.MULTILINE)
        body, count = pattern.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} declarations of {port} in {args.top}")

    with open(args.out, "w") as out:
        out.write(text[:start.end()] + header + body + text[end:])
    print(f"remove_ports: {', '.join(args.ports)} are wires in {args.out}")


if __name__ == "__main__":
    main()
