#!/usr/bin/env python3
"""The reset check must pass the RTL and fail a copy whose decision valid flop has no reset."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_reset.py")
PATCHED_FILE = "rtl/sd_egress.sv"
RESET_LINE = "      out_valid <= 2'b00;\n"


def run(root, out, simulator):
    result = subprocess.run([sys.executable, CHECK, "--root", root, "--out", out, "--simulator", simulator],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout.strip().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/reset_test")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""))
    args = parser.parse_args()
    failures = 0

    code, lines = run(ROOT, os.path.join(args.out, "good"), args.simulator)
    print(f"RTL: exit {code}: {lines[-1] if lines else '(no output)'}")
    if code != 0 or not lines or "PASS" not in lines[-1]:
        print("error: the check fails the RTL, so a failure on the copy would prove nothing")
        return 1

    # out_valid without its reset
    with tempfile.TemporaryDirectory() as folder:
        for item in ("design.json", "rtl", "macros"):
            source = os.path.join(ROOT, item)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(folder, item))
            else:
                shutil.copy(source, folder)
        path = os.path.join(folder, PATCHED_FILE)
        text = open(path).read()
        if text.count(RESET_LINE) != 1:
            print(f"error: {PATCHED_FILE} no longer has the line to patch: {RESET_LINE.strip()}")
            return 1
        with open(path, "w") as patched:
            patched.write(text.replace(RESET_LINE, ""))
        print(f"removed '{RESET_LINE.strip()}' from a copy of {PATCHED_FILE}")
        code, lines = run(folder, os.path.join(args.out, "patched"), args.simulator)
    for line in lines[:6] + lines[-1:]:
        print(f"  {line}")
    if code == 0 or not lines or "FAIL" not in lines[-1]:
        print("error: the check passed RTL whose dec_tvalid comes from a flop without reset")
        failures += 1
    elif not any("dec_tvalid x" in line for line in lines):
        print("error: the check failed, but not on an unknown dec_tvalid")
        failures += 1

    print(f"test-check-reset: {2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
