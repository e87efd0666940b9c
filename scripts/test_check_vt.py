#!/usr/bin/env python3
"""The threshold check must fail on a tight limit, on an SLVT flop and on an SLVT clock buffer."""

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_vt.py")


def run(*arguments):
    result = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True, timeout=300)
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
    return result.returncode, summary


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
    failures = 0

    # a limit of 1 %
    code, summary = run("--netlist", netlist, "--max-slvt", "1")
    print(f"limit 1 %: exit {code}: {summary}")
    if code == 0 or "SLVT" not in summary or "FAIL" not in summary:
        print("error: the check passed an SLVT share over a 1 % limit")
        failures += 1

    # one flop in SLVT
    with tempfile.TemporaryDirectory() as folder:
        text = open(netlist).read()
        patched = text.replace(" SDFHx1_ASAP7_75t_L ", " SDFHx1_ASAP7_75t_SL ", 1)
        if patched == text:
            print("error: no SDFHx1_ASAP7_75t_L to patch")
            return 1
        copy = os.path.join(folder, "final.v")
        with open(copy, "w") as out:
            out.write(patched)
        code, summary = run("--netlist", copy)
        print(f"one SLVT flop: exit {code}: {summary}")
        if code == 0 or "flops not all LVT" not in summary:
            print("error: the check passed an SLVT flop")
            failures += 1

    # SLVT flops allowed, one clock tree buffer in SLVT
    with tempfile.TemporaryDirectory() as folder:
        text = open(netlist).read()
        patched = re.sub(r"\bBUFx24_ASAP7_75t_L(\s+clkbuf_0_core_clk\b)", r"BUFx24_ASAP7_75t_SL\1", text, count=1)
        if patched == text:
            print("error: no clkbuf_0_core_clk to patch")
            return 1
        copy = os.path.join(folder, "final.v")
        with open(copy, "w") as out:
            out.write(patched)
        code, summary = run("--netlist", copy, "--slvt-flops")
        print(f"SLVT flops allowed, one SLVT clock buffer: exit {code}: {summary}")
        if code == 0 or "clock tree cells not all LVT" not in summary:
            print("error: the check passed an SLVT clock buffer")
            failures += 1

    # a netlist that is not there
    code, summary = run("--netlist", os.path.join(tempfile.gettempdir(), "no_such_netlist.v"))
    print(f"missing netlist: exit {code}: {summary}")
    if code == 0:
        print("error: the check passed without a netlist")
        failures += 1

    print(f"test-check-vt: {4 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
