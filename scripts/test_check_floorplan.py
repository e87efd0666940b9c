#!/usr/bin/env python3
"""Runs the floorplan check on the placed DEF and on copies spoiled on purpose.

The placed design must pass, and each spoiled copy must fail on the check
that its fault belongs to.
"""

import json
import os
import re
import subprocess
import sys

# the flow folder and the spare cells' pattern, as make passes them
FLOW = os.environ.get("FLOW_DIR", "build/flow")
SPARES = os.environ.get("FLOORPLAN_SPARES", "")
PLATFORM = "build/platform"
LEFS = [f"{PLATFORM}/{name}" for name in (
    "asap7_tech_7m.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]


def run_check(def_path):
    command = [sys.executable, "scripts/check_floorplan.py", "--def", def_path,
               "--plan", f"{FLOW}/floorplan.json", "--lef", *LEFS]
    if SPARES:
        command += ["--spares", SPARES]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def into_keepout(text, plan):
    """Moves the first standard cell into the middle of the keep-out."""
    x = int((plan["keepout"][0] + 2) * 1000)
    y = int((plan["keepout"][1] + 2) * 1000)
    return re.sub(r"(- \S+ \w+_ASAP7_75t_\w+ \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)", rf"\g<1>{x} {y}\2", text, count=1)


def pin_to_m6(text, plan):
    """Puts the first fct pin on M6."""
    return re.sub(r"(- fct_\S+ \+ NET \S+ .*?\+ LAYER )M4", r"\1M6", text, count=1, flags=re.S)


def macro_turned(text, plan):
    """Turns one register file on its side."""
    return re.sub(r"(fakeregfile_128x64 \+ (?:FIRM|FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN)", r"\1E", text, count=1)


def wire_on_m8(text, plan):
    """Draws one supply wire on M8, which the stack does not have."""
    return re.sub(r"NEW M7 (\d+) \+ SHAPE STRIPE", r"NEW M8 \1 + SHAPE STRIPE", text, count=1)


def die_grown(text, plan):
    """Widens the die by one site, as a netlist that moved the outline would."""
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 54} {m.group(2)} )",
                  text, count=1)


CASES = [
    ("die one site wider", die_grown, "frozen die"),
    ("cell in the keep-out", into_keepout, "no instance in the keep-out"),
    ("fct pin on M6", pin_to_m6, "pins fct_*"),
    ("register file on its side", macro_turned, "register files upright"),
    ("supply wire on M8", wire_on_m8, "nothing above M7"),
]


def main():
    placed = f"{FLOW}/placed.def"
    if not os.path.exists(placed):
        sys.exit(f"error: {placed} is missing; run make place first")
    plan = json.load(open(f"{FLOW}/floorplan.json"))
    text = open(placed).read()
    out_dir = f"{FLOW}/check_test"
    os.makedirs(out_dir, exist_ok=True)
    passed = failed = 0

    code, output = run_check(placed)
    if code == 0:
        passed += 1
        print("PASS  placed design passes")
    else:
        failed += 1
        print("FAIL  placed design does not pass:\n" + output)

    for label, spoil, expected in CASES:
        spoiled = spoil(text, plan)
        if spoiled == text:
            failed += 1
            print(f"FAIL  {label}: the fault could not be made")
            continue
        path = os.path.join(out_dir, re.sub(r"\W+", "_", label) + ".def")
        with open(path, "w") as copy:
            copy.write(spoiled)
        code, output = run_check(path)
        hit = any(line.startswith("FAIL") and expected in line for line in output.splitlines())
        if code == 1 and hit:
            passed += 1
            print(f"PASS  {label}: the check fails on '{expected}'")
        else:
            failed += 1
            print(f"FAIL  {label}: exit {code}, no failure on '{expected}'\n{output}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
