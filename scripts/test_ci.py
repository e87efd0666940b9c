#!/usr/bin/env python3
"""Test of the CI scheduler (scripts/ci.py) on five made-up steps in a
temporary folder: a step that exits 1 fails, a step that reads it is not run
and fails, an independent step passes, a check step that prints a layout
stage's start line ('== synth') fails although it exits 0, a layout step
that prints the same line passes, and the run exits 1 with
'2 passed, 3 failed'."""
import contextlib
import io
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import ci  # noqa: E402


NAMES = ("bad", "after_bad", "good", "check_ran_stage", "layout_ran_stage")
EXPECTED = {"bad": "fail", "after_bad": "fail", "good": "pass", "check_ran_stage": "fail",
            "layout_ran_stage": "pass"}


def main():
    with tempfile.TemporaryDirectory() as tmp:
        os.makedirs(os.path.join(tmp, "scripts"))
        shutil.copy(os.path.join(HERE, "ci_profile.py"), os.path.join(tmp, "scripts"))
        ci.ROOT = tmp
        ci.STEPS[:] = [ci.Step("bad", "exit 1", est=1), ci.Step("after_bad", "true", ["bad"], est=1),
                       ci.Step("good", "true", est=1),
                       ci.Step("check_ran_stage", "echo '== synth'", est=1),
                       ci.Step("layout_ran_stage", "echo '== synth'", est=1, pool=ci.L)]
        sys.argv = ["ci.py"]
        out = io.StringIO()
        with contextlib.redirect_stdout(out):
            rc = ci.main()
        status = {n: open(os.path.join(tmp, "build", "ci", n + ".status")).read().strip()
                  for n in NAMES}
        log = open(os.path.join(tmp, "build", "ci", "after_bad.log")).read()
    summary = [line for line in out.getvalue().splitlines() if line.endswith(" failed") and "passed" in line]
    ok = (rc == 1 and status == EXPECTED and summary == ["2 passed, 3 failed"]
          and log.startswith("not run: bad failed"))
    print(f"exit {rc}, {status}, {summary}")
    print("test-ci:", "PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
