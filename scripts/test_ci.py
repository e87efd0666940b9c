#!/usr/bin/env python3
"""Test of the CI scheduler (scripts/ci.py) on three made-up steps in a
temporary folder: a step that exits 1 fails, a step that reads it is not run
and fails, an independent step passes, and the run exits 1 with
'1 passed, 2 failed'."""
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import ci  # noqa: E402


def main():
    with tempfile.TemporaryDirectory() as tmp:
        os.makedirs(os.path.join(tmp, "scripts"))
        shutil.copy(os.path.join(HERE, "ci_profile.py"), os.path.join(tmp, "scripts"))
        ci.ROOT = tmp
        ci.STEPS[:] = [ci.Step("bad", "exit 1", est=1), ci.Step("after_bad", "true", ["bad"], est=1),
                       ci.Step("good", "true", est=1)]
        sys.argv = ["ci.py"]
        rc = ci.main()
        status = {n: open(os.path.join(tmp, "build", "ci", n + ".status")).read().strip()
                  for n in ("bad", "after_bad", "good")}
        log = open(os.path.join(tmp, "build", "ci", "after_bad.log")).read()
    ok = (rc == 1 and status == {"bad": "fail", "after_bad": "fail", "good": "pass"}
          and log.startswith("not run: bad failed"))
    print(f"exit {rc}, {status}")
    print("test-ci:", "PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
