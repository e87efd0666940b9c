#!/usr/bin/env python3
"""Builds the seven-metal ASAP7 platform from the installed kit.

M8, M9, V7 and V8 are taken out of the technology LEF, the extraction set-up,
the track script and the KLayout technology, together with every via, rule,
map entry and table that names them. The pad via and its rule, whose lower
metal was M9, land on M7 instead, which now lies below V9. Everything else is
copied as it stands.
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8")

# routing levels of the removed metals in the extraction rules, and the
# renumbering of the levels above them (Pad was level 10, now 8)
REMOVED_LEVELS = {8, 9}

# pad via and its generated rule, names kept: M9 is replaced by M7, the metal
# under V9 now
REPLANTED = {"VIA9Pad", "Pad_M9"}
LEVEL_MAP = {10: 8}

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
REDUCED_LEF = "asap7_tech_7m.lef"

COPIED = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeregfile_64x64.lef",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
]


def names_removed_layer(lines):
    """True if a LEF block draws on a removed layer."""
    for line in lines:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match and match.group(1) in REMOVED:
            return True
    return False


def reduce_lef(text):
    out = []
    removed = []
    replanted = []
    lines = text.splitlines(keepends=True)
    i = 0
    while i < len(lines):
        line = lines[i]
        head = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if head:
            name = head.group(2)
            end = i + 1
            while end < len(lines) and not re.match(r"END\s+" + re.escape(name) + r"\b", lines[end]):
                end += 1
            block = lines[i:end + 1]
            drop = (head.group(1) == "LAYER" and name in REMOVED) or (
                head.group(1) != "LAYER" and names_removed_layer(block))
            if drop and name in REPLANTED:
                block = [re.sub(r"\bM9\b", "M7", line) for line in block]
                replanted.append(f"{head.group(1)} {name}")
                out.extend(block)
            elif drop:
                removed.append(f"{head.group(1)} {name}")
            else:
                out.extend(block)
            i = end + 1
            continue
        out.append(line)
        i += 1
    return "".join(out), removed, replanted


def reduce_rcx(text):
    out = []
    removed = 0
    keep = True
    for line in text.splitlines(keepends=True):
        if line.startswith("LayerCount"):
            count = int(line.split()[1])
            line = line.replace(str(count), str(count - len(REMOVED_LEVELS)), 1)
        elif line.startswith("Metal "):
            levels = [int(n) for n in re.findall(r"\d+", line)]
            keep = not REMOVED_LEVELS.intersection(levels)
            if keep:
                line = re.sub(r"\d+", lambda m: str(LEVEL_MAP.get(int(m.group()), int(m.group()))), line)
            else:
                removed += 1
        elif line.startswith("END DensityModel"):
            keep = True
        if keep:
            out.append(line)
    return "".join(out), removed


def reduce_setrc(text):
    out = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(?:via|layer)\s+(\S+)", line)
        if match and match.group(1) in REMOVED:
            continue
        out.append(line)
    return "".join(out)


def reduce_tracks(text):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not re.match(r"make_tracks\s+(M8|M9)\b", line))


def gds_numbers(lyt_text):
    """GDS layer numbers of the removed layers, read from the LEF/DEF map."""
    numbers = set()
    for name, layer in re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", lyt_text):
        if name in REMOVED:
            numbers.add(layer)
    return numbers


def reduce_lyt(text, lef_path):
    numbers = gds_numbers(text)

    def keep_entry(entry):
        return re.match(r"'(\w+)", entry).group(1) not in REMOVED

    def reduce_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(" + ";".join(e for e in entries if keep_entry(e)) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", reduce_map, text)
    lines = []
    for line in text.splitlines(keepends=True):
        conn = re.search(r"<connection>([^<]*)</connection>", line)
        if conn and set(conn.group(1).split(",")).intersection(REMOVED):
            continue
        sym = re.search(r"<symbols>(\w+)=", line)
        if sym and sym.group(1) in REMOVED:
            continue
        lines.append(line)
    text = "".join(lines)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{lef_path}</lef-files>", text)
    text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path>.</base-path>", text)
    return text, numbers


def reduce_lyp(text, numbers):
    blocks = re.split(r"(?<=</properties>\n)", text)
    kept = []
    removed = 0
    for block in blocks:
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if "<properties>" in block and source and source.group(1) in numbers:
            head, _, _ = block.partition(" <properties>")
            kept.append(head)
            removed += 1
            continue
        kept.append(block)
    return "".join(kept), removed


def without_power(text):
    """A register file's Liberty without its internal power and leakage.

    The kit's register file views are placeholders that charge 1.345 pJ for
    every edge of each clock pin, about 6.2 mW a macro at the core clock.
    The specification fixes their power for the IR drop at 3 mW (128x64) and
    2 mW (64x64), which sign-off adds to each instance, so the view that the
    power analysis reads carries none of its own. Timing is left as it is.
    """
    out = []
    depth = 0
    skipping = 0
    removed = 0
    for line in text.splitlines(keepends=True):
        if skipping:
            skipping += line.count("{") - line.count("}")
            continue
        if re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
            skipping = line.count("{") - line.count("}")
            removed += 1
            continue
        if re.match(r"\s*cell_leakage_power\s*:", line):
            removed += 1
            continue
        out.append(line)
    if removed == 0 or skipping:
        sys.exit("error: no power groups found in a register file view")
    return "".join(out), removed


def check_clean(path, pattern):
    text = path.read_text()
    found = re.findall(pattern, text)
    if found:
        sys.exit(f"error: {path} still names {sorted(set(found))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/platform")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if not (kit / TECH_LEF).is_file():
        sys.exit(f"error: no ASAP7 platform at {kit}")
    out.mkdir(parents=True, exist_ok=True)

    lef, removed_lef, replanted_lef = reduce_lef((kit / TECH_LEF).read_text())
    if sorted(replanted_lef) != ["VIA VIA9Pad", "VIARULE Pad_M9"]:
        sys.exit(f"error: pad via and rule not found as expected: {replanted_lef}")
    (out / REDUCED_LEF).write_text(lef)

    rcx, removed_rcx = reduce_rcx((kit / "rcx_patterns.rules").read_text())
    (out / "rcx_patterns.rules").write_text(rcx)

    (out / "setRC.tcl").write_text(reduce_setrc((kit / "setRC.tcl").read_text()))
    (out / "make_tracks.tcl").write_text(reduce_tracks((kit / "openRoad/make_tracks.tcl").read_text()))

    # KLayout reads the LEF from the folder of the DEF, so name it in full
    lyt, numbers = reduce_lyt((kit / "KLayout/asap7.lyt").read_text(), str((out / REDUCED_LEF).resolve()))
    (out / "asap7.lyt").write_text(lyt)
    lyp, removed_lyp = reduce_lyp((kit / "KLayout/asap7.lyp").read_text(), numbers)
    (out / "asap7.lyp").write_text(lyp)

    for name in COPIED:
        shutil.copyfile(kit / name, out / Path(name).name)

    # register file views for the power analysis
    removed_power = 0
    for macro in ("fakeregfile_128x64", "fakeregfile_64x64"):
        text, removed = without_power((kit / "lib/NLDM" / f"{macro}.lib").read_text())
        (out / f"{macro}_assumed_power.lib").write_text(text)
        removed_power += removed

    # nothing of the removed layers may survive
    words = r"\b(?:M8|M9|V7|V8)\b"
    for name in (REDUCED_LEF, "setRC.tcl", "make_tracks.tcl", "asap7.lyt"):
        check_clean(out / name, words)
    gds = "|".join(sorted(numbers))
    check_clean(out / "asap7.lyp", rf"<source>(?:{gds})/\d+@")
    if re.search(r"^Metal (?:9|10)\b", rcx, re.M) or "LayerCount 8" not in rcx:
        sys.exit("error: extraction rules still hold levels above 8")

    summary = [
        f"kit: {kit}",
        f"technology LEF: removed {', '.join(removed_lef)}",
        f"technology LEF: on M7 in place of M9: {', '.join(replanted_lef)}",
        f"extraction rules: removed {removed_rcx} tables, Pad renumbered to level 8",
        f"register file views for power: {removed_power} power groups removed",
        f"KLayout: removed GDS layers {', '.join(sorted(numbers, key=int))} ({removed_lyp} display entries)",
    ]
    (out / "reduction.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
