#!/usr/bin/env python3
"""Four-state simulation of the RTL through power-up, a core reset and a fabric reset."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEARCHES = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT, help="folder that holds design.json and the RTL it lists")
    parser.add_argument("--out", default="build/checks/reset")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "leaf_quick"))
    parser.add_argument("--testbench", default=os.path.join(ROOT, "tests", "reset", "reset_tb.sv"))
    parser.add_argument("--clock-gate", default=os.path.join(ROOT, "tb", "ICGx1_ASAP7_75t_L.v"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="command that takes a file list and a top (make passes it)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    args = parser.parse_args()
    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    def fail(reason):
        print(f"check-reset: FAIL, {reason} ({time.time() - start:.1f} s)")
        return 1

    if not args.simulator:
        return fail("no simulator command (SIMULATE)")

    # RTL in the design's order, the register file models and the clock gate
    try:
        design = json.load(open(os.path.join(args.root, "design.json")))
        rtl = [os.path.join(args.root, path) for path in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"design.json not read: {error}")
    macros = sorted(glob.glob(os.path.join(args.root, "macros", "*.v")))
    files = rtl + macros + [args.clock_gate, args.testbench]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or not macros:
        return fail(f"missing inputs: {', '.join(missing) or 'register file models'}")
    list_path = os.path.join(out, "files.f")
    with open(list_path, "w") as listing:
        listing.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # simulation
    command = shlex.split(args.simulator)
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    command += [list_path, "reset_tb", f"+cases={os.path.abspath(args.cases)}"]
    log_path = os.path.join(out, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        return fail(f"simulation ran over {args.timeout} s; see {log_path}")
    except OSError as error:
        return fail(f"simulator did not start: {error}")
    log = open(log_path).read()
    for line in re.findall(r"^(?:FAIL at|power-up:|core reset:|fabric reset:).*$", log, re.M):
        print(f"simulation: {line}")
    summary = re.search(r"^reset check: (\d+) checks, (\d+) failures, (\d+) decisions, "
                        r"(\d+) core and (\d+) fabric edges in reset", log, re.M)
    if not summary:
        return fail(f"simulation gave no result (exit {result.returncode}); see {log_path}")
    checks, failures, decisions, core_edges, fabric_edges = (int(group) for group in summary.groups())
    if failures or result.returncode != 0 or decisions != SEARCHES or not core_edges or not fabric_edges:
        return fail(f"{failures} of {checks} checks failed, {decisions} of {SEARCHES} decisions "
                    f"(exit {result.returncode}); see {log_path}")
    print(f"check-reset: PASS, no unknown control output after power-up, a core reset and a fabric reset "
          f"({checks} checks, {core_edges} core and {fabric_edges} fabric edges in reset, {decisions} decisions, "
          f"{time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
