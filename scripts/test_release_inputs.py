#!/usr/bin/env python3
"""Test of scripts/release_inputs.py: in a copy of a configuration's inputs
the check must pass, and fail once an RTL file, a bench file, the
configuration's limits or a mode's constraints change by one line, and once
an input is missing.

  test_release_inputs.py CONFIG MANIFEST
"""
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import release_inputs  # noqa: E402


def check(root, config, manifest):
    run = subprocess.run([sys.executable, os.path.join(HERE, "release_inputs.py"), config,
                          "--check", manifest], cwd=root, capture_output=True, text=True)
    return run.returncode, run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""


def main():
    config, manifest = sys.argv[1], sys.argv[2]
    files = release_inputs.inputs(config)
    with tempfile.TemporaryDirectory() as tmp:
        for path in [p for p in files if "$" not in p] + [manifest]:
            os.makedirs(os.path.join(tmp, os.path.dirname(path)), exist_ok=True)
            shutil.copy(path, os.path.join(tmp, path))
        rc, line = check(tmp, config, manifest)
        print(f"unchanged copy: exit {rc}: {line}")
        ok = rc == 0
        rtl = next(p for p in files if p.endswith(".sv") and "/rtl/" in p)
        bench = next(p for p in files if "/tb/" in p)
        limits = next(p for p in files if p.endswith("limits.toml"))
        sdc = next(p for p in files if p.endswith(".sdc"))
        for path in (rtl, bench, limits, sdc):
            target = os.path.join(tmp, path)
            shutil.copy(target, target + ".keep")
            with open(target, "a") as f:
                f.write("\n# one line more\n" if path.endswith((".toml", ".sdc")) else "\n// one line more\n")
            rc, line = check(tmp, config, manifest)
            print(f"{path} changed: exit {rc}: {line}")
            ok &= rc == 1
            shutil.move(target + ".keep", target)
        os.remove(os.path.join(tmp, bench))
        rc, line = check(tmp, config, manifest)
        print(f"{bench} missing: exit {rc}: {line}")
        ok &= rc == 1
    print("test-release-inputs:", "PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
