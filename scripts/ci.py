#!/usr/bin/env python3
"""The checks that every landing runs, scheduled by dependency.

Each step below names the steps whose outputs it reads, the cores that its
tool runs are pinned to (threads, -j) and the memory it was measured to
take.  A step starts as soon as every step it reads has passed and its
cores and memory are free on the machine (15 cores, 44 of its 47 GB); a
step whose input failed is not run and counts as failed, as does a step
that cannot run.

Among steps that are ready, the one with the longest chain of expected time
to the end of the run goes first, so the two flows start at once and the
function checks fill the cores they leave.  The cores are split in two
pools, so that the pinned counts never add up to more than the machine's 15:

  layout  8 cores: the 1.4 and 2.1 flows.  Detailed routing, the timing ECO
          and the final stage keep the 8 threads that the releases were
          routed with (the router's results follow the thread count, and
          every released DEF must rebuild byte for byte); the stages before
          detailed routing of the two flows run side by side at 4 threads
          each;
  check   the other 7 cores: every check; all 15 once no layout step is
          left.

In each pool the first ready step that does not fit holds its cores back
from steps of shorter chains, so that small steps cannot starve it.  The
expected times only order the steps and never stop one.

Every step's log is build/ci/NAME.log.  A check step whose log shows that
it ran a layout stage fails, since it would have checked databases of its
own.  The schedule as it ran is written to build/ci/schedule.csv (start and
end in seconds from the start, cores, status), and scripts/ci_profile.py
samples the cores and memory of every step into build/ci/profile.csv.  The
run ends with a line 'N passed, N failed' and exits 1 if any step failed.

  ci.py          run every step
  ci.py --plan   print the schedule that the expected times give, and the
                 chain behind its last step, running nothing
"""
import csv
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join("build", "ci")
CORES = 15
LAYOUT_CORES = 8
MEMORY_GB = 44        # of the machine's 47 GB, leaving room for the system
PY = os.environ.get("PYTHON", "python3")


class Step:
    def __init__(self, name, cmd, deps=(), cores=1, mem=1.0, est=10, pool="check"):
        self.name, self.cmd, self.deps = name, cmd, list(deps)
        self.cores, self.mem, self.est, self.pool = cores, mem, est, pool
        self.status = None       # None, "pass" or "fail"
        self.start = self.end = None
        self.proc = None
        self.prio = None
        self.took = None         # the pool whose cores it runs on


# Sign-off's function checks of both configurations: lock, design and bench,
# with coverage and mutants.
FULL = "lock,design,bench,coverage,mutants"


def signoff_function(config, only, out, cores):
    return f"signoff run {config} --only {only} --out build/signoff/{out} -j {cores}"


L = "layout"
STEPS = [
    # The platform, the patched sources and the stamps that the syntheses
    # share, one after another: they write the content stamps of shared
    # files, which every later make call only reads (every other step waits
    # for them). The 1.2, 1.3 and 2.0 copies are what the unit benches of
    # the mends must fail on.
    Step("platform", "make platform", est=1),
    Step("r14_sources", "make r14-sources", ["platform"], est=1),
    Step("r21_sources", "make r21-sources", ["r14_sources"], est=1),
    Step("old_sources", "make eco2-sources eco3-sources r2-sources", ["r21_sources"], est=1),
    Step("shared_stamps", "make shared-stamps", ["old_sources"], est=1),

    # Both releases at full size: synthesis and placement, then the clock
    # tree and global route, at 4 threads side by side; then detailed
    # routing with the timing ECO, and the final database with its GDS, at
    # the 8 threads that the releases were routed with.
    Step("r14_place", "make r14-placed THREADS=4", [], 4, 4, 150, L),
    Step("r14_groute", "make r14-groute THREADS=4", ["r14_place"], 4, 4, 150, L),
    Step("r14_flow", "make r14-ci-flow", ["r14_groute"], 8, 4, 330, L),
    Step("r14_final", "make r14", ["r14_flow"], 8, 3, 60, L),
    Step("r21_place", "make r21-placed THREADS=4", [], 4, 4, 160, L),
    Step("r21_groute", "make r21-groute THREADS=4", ["r21_place"], 4, 4, 250, L),
    Step("r21_flow", "make r21-ci-flow", ["r21_groute"], 8, 4, 300, L),
    Step("r21_final", "make r21", ["r21_flow"], 8, 3, 70, L),

    # the model and the RTL
    Step("model_tests", f"{PY} -m pytest -q model", est=5),
    Step("ci_test", f"{PY} scripts/test_ci.py", est=3),
    Step("model_cases", f"{PY} model/gen_cases.py --check", est=15),
    Step("reset_check", "make check-reset", cores=2, est=5),
    Step("reset_check_test", "make test-check-reset", cores=2, est=5),
    Step("mutant_proofs", "make prove-mutants", cores=2, est=170),
    Step("drops_owed", "make -C tests/unit/heap drops-owed-check", ["old_sources"], 2, est=100),
    Step("regs_core_reset_read", "make -C tests/unit/regs core-reset-read-check",
         ["old_sources", "r21_sources"], 2, est=60),
    Step("regs_no_snapshot", "make -C tests/unit/regs core-reset-read-no-snapshot-check",
         ["old_sources"], 2, est=15),
    Step("regs_reset_faults", "make -C tests/unit/regs reset-faults-check",
         ["old_sources", "r21_sources"], 2, est=120),
    Step("port_faults", "make -C tests/ports check", ["old_sources", "r21_sources"], 4, 3, 300),

    # sign-off's function checks of both configurations
    Step("r14_signoff_function", signoff_function("signoff/kohuhu_sd_r14.toml", FULL, "ci_r14_function", 3),
         ["r14_sources"], 3, 6, 1000),
    Step("r21_signoff_function", signoff_function("signoff/kohuhu_sd_r21.toml", FULL, "ci_r21_function", 3),
         ["r21_sources"], 3, 6, 1000),

    # sign-off's early check on each placement
    Step("r14_signoff_early", "make r14-early EARLY_CORES=4", ["r14_place"], 4, 9, 600),
    Step("r21_signoff_early", "make r21-early EARLY_CORES=4", ["r21_place"], 4, 9, 550),

    # checks of each layout and netlist: feed points, floorplan, GDS
    # layers, scan shift, thresholds, reset, pins and the equivalence proof
    Step("r14_power_sources", "make r14-power-sources", ["r14_place"], est=2),
    Step("r21_power_sources", "make r21-power-sources", ["r21_place"], est=2),
    Step("r14_checks", "make r14-checks", ["r14_final"], 2, 4, 220),
    Step("r21_checks", "make r21-checks", ["r21_final"], 2, 4, 220),
    Step("floorplan_check_test", "make r14-test-check-floorplan", ["r14_place"], est=40),
    Step("gds_layers_test", "make r14-test-check-gds", ["r14_final"], est=28),
    Step("scan_shift_test", "make r14-test-check-scan", ["r14_final"], 2, est=30),
    Step("thresholds_test", "make r14-test-check-vt", ["r14_final"], est=11),

    # every released DEF against the SHA-256 of runs/runs.csv
    Step("release_defs", f"{PY} scripts/check_release_defs.py", ["r14_final", "r21_final"], est=2),
]

SETUP = ["platform", "r14_sources", "r21_sources", "old_sources", "shared_stamps"]
for _s in STEPS:
    if _s.name not in SETUP and "shared_stamps" not in _s.deps:
        _s.deps.append("shared_stamps")


def layout_stages(log_path):
    """The layout stages that a step's log shows it ran: the Makefile prints
    '== STAGE' as each starts. Only layout steps may run one; a check that
    remade a stage would have read databases that it built itself, over those
    of the layout steps."""
    with open(log_path, errors="replace") as f:
        return [m.group(1) for m in (re.match(r"== (\w+)$", line.rstrip("\n")) for line in f) if m]


def priorities(steps):
    by_name = {s.name: s for s in steps}
    users = {s.name: [] for s in steps}
    for s in steps:
        for d in s.deps:
            users[d].append(s)

    def prio(s):
        if s.prio is None:
            s.prio = s.est + max((prio(u) for u in users[s.name]), default=0)
        return s.prio
    for s in steps:
        prio(s)
    return by_name


def choose(ready, running, now):
    """The ready steps to start now: longest chain first, each within its
    pool's cores and the memory. Layout steps take the layout pool's 8 cores;
    the others take the remaining 7, and all 15 once no layout step is left.
    In each pool the first ready step that does not fit holds its cores back
    from steps of shorter chains, so that small steps cannot starve it. A
    check step that does not fit in its pool may borrow free layout cores
    when no layout step is waiting for them and its expected time ends
    before that of every running layout step, so that the next layout step
    finds its cores free."""
    layout_left = any(s.pool == L and s.status is None and s not in running for s in STEPS)
    layout_running = [s for s in running if s.pool == L]
    if not layout_left and not layout_running:
        free = {L: 0, "check": CORES - sum(s.cores for s in running)}
    else:
        free = {L: LAYOUT_CORES - sum(s.cores for s in running if s.took == L),
                "check": CORES - LAYOUT_CORES - sum(s.cores for s in running if s.took != L)}
    window = min((s.start + s.est for s in layout_running), default=now)
    mem = MEMORY_GB - sum(s.mem for s in running)
    held = {L: 0, "check": 0}
    chosen = []
    for s in sorted(ready, key=lambda s: -s.prio):
        pool = L if s.pool == L else "check"
        if s.cores <= free[pool] - held[pool] and s.mem <= mem:
            s.took = pool
        elif (pool == "check" and not held[L] and s.cores <= free[L] and s.mem <= mem
              and now + s.est <= window):
            s.took = L
        else:
            if not held[pool]:
                held[pool] = s.cores
            continue
        chosen.append(s)
        free[s.took] -= s.cores
        mem -= s.mem
    return chosen


def plan(by_name):
    """The schedule that the expected times give, without running anything,
    and its critical path."""
    t = 0.0
    running = []
    done_at = {}
    while True:
        for s in list(running):
            if s.end <= t:
                running.remove(s)
                s.status = "pass"
        pending = [s for s in STEPS if s.status is None and s not in running]
        if not pending and not running:
            break
        ready = [s for s in pending if all(by_name[d].status == "pass" for d in s.deps)]
        for s in choose(ready, running, t):
            s.start, s.end = t, t + s.est
            running.append(s)
        t = min(s.end for s in running)
    for s in sorted(STEPS, key=lambda s: (s.start, s.name)):
        print(f"{s.start:6.0f} {s.end:6.0f}  {s.pool:6s} {s.cores:2d}  {s.name}")
    # the chain of inputs behind the step that ends last, with the time
    # each step waited for cores after its inputs were ready
    last = max(STEPS, key=lambda s: s.end)
    chain = [last]
    while chain[-1].deps:
        chain.append(max((by_name[d] for d in chain[-1].deps), key=lambda o: o.end))
    parts = []
    for s in reversed(chain):
        ready = max((by_name[d].end for d in s.deps), default=0.0)
        wait = s.start - ready
        parts.append(f"{s.name} ({s.est} s" + (f", after {wait:.0f} s waiting for cores)" if wait > 0.5 else ")"))
    print(f"planned total {last.end:.0f} s; chain of the last step: " + " -> ".join(parts))
    return 0


# threads of the simulations, equivalence runs and mask comparisons inside
# the checks
os.environ["SIM_THREADS"] = "2"
os.environ["EQUIV_THREADS"] = "2"
os.environ["MASK_THREADS"] = "2"


def main():
    if sys.argv[1:] == ["--plan"]:
        return plan(priorities(STEPS))
    by_name = priorities(STEPS)
    os.chdir(ROOT)
    os.makedirs(OUT, exist_ok=True)
    for f in os.listdir(OUT):
        if f.endswith((".status", ".log")) or f in ("schedule.csv", "profile.csv"):
            os.remove(os.path.join(OUT, f))
    for s in STEPS:
        for d in s.deps:
            if d not in by_name:
                sys.exit(f"ci: step {s.name} reads unknown step {d}")

    profiler = subprocess.Popen([sys.executable, "scripts/ci_profile.py", "--log-dir", OUT,
                                 "--out", os.path.join(OUT, "profile.csv")])
    t0 = time.monotonic()
    running = []

    def finish(s, status, note=None):
        s.status = status
        s.end = time.monotonic() - t0
        if s.start is None:
            s.start = s.end
        with open(os.path.join(OUT, s.name + ".status"), "w") as f:
            f.write(status + "\n")
        took = s.end - s.start
        extra = f" ({note})" if note else ""
        print(f"{s.name}: {status} in {took:.0f} s, from {s.start:.0f} s{extra}", flush=True)

    while True:
        # steps that ended
        for s in list(running):
            rc = s.proc.poll()
            if rc is not None:
                s.log.close()
                running.remove(s)
                stages = layout_stages(os.path.join(OUT, s.name + ".log")) if s.pool != L else []
                if rc == 0 and stages:
                    finish(s, "fail", "a check step ran layout stages: " + ", ".join(stages))
                else:
                    finish(s, "pass" if rc == 0 else "fail")
        pending = [s for s in STEPS if s.status is None and s.proc is None]
        if not pending and not running:
            break
        # steps that cannot run
        for s in pending:
            bad = [d for d in s.deps if by_name[d].status == "fail"]
            if bad:
                with open(os.path.join(OUT, s.name + ".log"), "w") as f:
                    f.write(f"not run: {', '.join(bad)} failed\n")
                finish(s, "fail", "not run: " + ", ".join(bad) + " failed")
        ready = [s for s in STEPS if s.status is None and s.proc is None
                 and all(by_name[d].status == "pass" for d in s.deps)]
        for s in choose(ready, running, time.monotonic() - t0):
            s.start = time.monotonic() - t0
            s.log = open(os.path.join(OUT, s.name + ".log"), "w")
            s.proc = subprocess.Popen(s.cmd, shell=True, stdout=s.log, stderr=subprocess.STDOUT,
                                      stdin=subprocess.DEVNULL)
            running.append(s)
        time.sleep(1)

    total = time.monotonic() - t0
    profiler.terminate()
    try:
        profiler.wait(timeout=60)
    except subprocess.TimeoutExpired:
        profiler.kill()
    with open(os.path.join(OUT, "schedule.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["step", "pool", "cores", "start_s", "end_s", "status", "command"])
        for s in sorted(STEPS, key=lambda s: s.start):
            w.writerow([s.name, s.pool, s.cores, f"{s.start:.0f}", f"{s.end:.0f}", s.status, s.cmd])

    passed = [s for s in STEPS if s.status == "pass"]
    failed = [s for s in STEPS if s.status != "pass"]
    for s in failed:
        print(f"--- {s.name} failed; last lines of {OUT}/{s.name}.log")
        with open(os.path.join(OUT, s.name + ".log"), errors="replace") as f:
            sys.stdout.write("".join(f.readlines()[-15:]))
    if not os.path.exists(os.path.join(OUT, "profile.csv")):
        print("note: the profiler wrote no build/ci/profile.csv; cores and memory were not sampled")
    print(f"total {total:.0f} s")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 0 if not failed and passed else 1


if __name__ == "__main__":
    sys.exit(main())
