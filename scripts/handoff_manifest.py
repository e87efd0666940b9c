#!/usr/bin/env python3
"""README and sha256 manifest of the hand-off folder."""

import argparse
import hashlib
import os
import sys
import textwrap

VIEWS = [
    ("kohuhu_sd.gds", "Layout on M1 to M7, a copy of the flow's final.gds. The register files are empty "
                      "cells of their names, because the kit has no layout for them."),
    ("kohuhu_sd.odb", "Routed database, a copy of final.odb."),
    ("kohuhu_sd.def", "Routed DEF, a copy of final.def."),
    ("kohuhu_sd.lef", "Abstract: outline, signal pins on their edges, VDD and VSS straps on M7, M1 to M4 "
                      "obstructed over the die (the keep-out as a rectangle of its own), M5 to M7 obstructed "
                      "where the grid and the wiring lie."),
    ("kohuhu_sd_pins.txt", "Signal pins by edge and layer, read back from the abstract."),
    ("kohuhu_sd_slow.lib", "Timing model at SS, functional mode."),
    ("kohuhu_sd_typ.lib", "Timing model at TT, functional mode."),
    ("kohuhu_sd_fast.lib", "Timing model at FF, functional mode."),
    ("kohuhu_sd.v", "Final netlist with the scan chains stitched, a copy of final.v."),
    ("kohuhu_sd_scan_chains.txt", "Scan chains: domain, length, ports, shift clock and polarity."),
    ("kohuhu_sd_slow.spef", "Parasitics for the SS corner."),
    ("kohuhu_sd_typ.spef", "Parasitics for the TT corner."),
    ("kohuhu_sd_fast.spef", "Parasitics for the FF corner."),
    ("kohuhu_sd_func.sdc", "Constraints of the functional mode, flat."),
    ("kohuhu_sd_shift.sdc", "Constraints of the shift mode, flat."),
    ("stack/asap7_tech_7m.lef", "Technology LEF of the seven-metal stack."),
    ("stack/asap7_7m_layers.txt", "GDS layer map of the stack."),
    ("stack/rcx_patterns.rules", "Extraction rules of the stack."),
    ("stack/setRC.tcl", "Wire and via resistance and capacitance for estimates."),
    ("stack/asap7.lyt", "KLayout technology of the stack."),
    ("stack/asap7.lyp", "KLayout layer properties of the stack."),
    ("stack/reduction.txt", "What the stack leaves out of the kit."),
    ("stack/command.txt", "The command that makes the stack from the installed kit."),
]

NOTES = """\
Notes
- The three SPEF files hold one extraction. The kit's extraction rules have a
  single model, so no corner of its own exists for SS, TT or FF.
- The timing models were written one corner to a session, from
  kohuhu_sd_func.sdc without its set_driving_cell lines, so no port driver is
  counted into their arcs. They leave out the exceptions between the two
  clocks, which bind only paths inside the block.
- The register files have a typical view only. Every figure through them is
  an estimate, at every corner.
- The port budgets in the SDC files count from the clock arrival at one
  register that the constraints name with -reference_pin, the register nearest
  the mean arrival of its clock.
- KLayout takes the LEF path in stack/asap7.lyt from the folder of the DEF
  that it reads, so kohuhu_sd.def streams with its vias from this folder.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--source", required=True, help="the flow folder that the views come from")
    args = parser.parse_args()

    # every view present, and nothing else
    found = set()
    for root, _, files in os.walk(args.folder):
        for name in files:
            found.add(os.path.relpath(os.path.join(root, name), args.folder))
    found -= {"README.txt", "manifest.sha256"}
    expected = {name for name, _ in VIEWS}
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing or extra:
        sys.exit(f"handoff_manifest: missing {missing or 'nothing'}, unlisted {extra or 'nothing'}")
    empty = [name for name in expected if os.path.getsize(os.path.join(args.folder, name)) == 0]
    if empty:
        sys.exit(f"handoff_manifest: empty views {empty}")

    with open(os.path.join(args.folder, "README.txt"), "w") as readme:
        readme.write("Kohuhu-SD hand-off views\n\n")
        readme.write(f"Made by make handoff at commit {args.commit} from the routed database final.odb "
                     f"in {args.source}.\nsha256sum -c manifest.sha256 checks every file.\n\n")
        for name, text in VIEWS:
            size = os.path.getsize(os.path.join(args.folder, name))
            readme.write(f"{name}  ({size:,d} bytes)\n")
            readme.write(textwrap.fill(text, 76, initial_indent="    ", subsequent_indent="    ") + "\n")
        readme.write("\n" + NOTES)

    lines = [f"{sha256(os.path.join(args.folder, name))}  {name}\n"
             for name in sorted(expected | {"README.txt"})]
    with open(os.path.join(args.folder, "manifest.sha256"), "w") as manifest:
        manifest.writelines(lines)
    print(f"handoff_manifest: {len(lines)} files in {args.folder}")


if __name__ == "__main__":
    main()
