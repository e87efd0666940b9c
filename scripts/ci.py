#!/usr/bin/env python3
"""The checks that every landing runs, scheduled by dependency.

Each step below names the steps whose outputs it reads, the cores that its
tool runs are pinned to (threads, -j) and the memory it was measured to
take.  A step starts as soon as every step it reads has passed and its
cores and memory are free on the machine (15 cores, 44 of its 47 GB); a
step whose input failed is not run and counts as failed, as does a step
that cannot run.

Among steps that are ready, the one with the longest chain of expected time
to the end of the run goes first, so the 1.0 flow with its ECO chain and
the 2.0 flow start at once and the function checks fill the cores they
leave.  The cores are split in two pools, so that the pinned counts never
add up to more than the machine's 15:

  layout  8 cores: the 1.0 and 2.0 flows and the ECOs.  Detailed routing,
          the timing ECO, the final stage and the ECOs keep the 8 threads
          that the releases were routed with (the router's results follow
          the thread count, and every released DEF must rebuild byte for
          byte); the stages before detailed routing of the two flows run
          side by side at 4 threads each;
  check   the other 7 cores: the ECOs' synthesis at 4 threads, the GDS
          writing and every check; all 15 once no layout step is left.

Synthesis, placement, the clock tree and global route run at 4 threads: a
build with them at 4 and the rest at 8 gave the released 1.0 and 2.0 DEFs,
and the released-DEF check repeats that at every landing.  In each pool the
first ready step that does not fit holds its cores back from steps of
shorter chains, so that small steps cannot starve it.  The expected times
come from the run record of CI's time (runs/ci_time.rst); they only order
the steps and never stop one.

Every step's log is build/ci/NAME.log.  The schedule as it ran is written
to build/ci/schedule.csv (start and end in seconds from the start, cores,
status), and scripts/ci_profile.py samples the cores and memory of every
step into build/ci/profile.csv.  The run ends with a line 'N passed,
N failed' and exits 1 if any step failed.

  ci.py          run every step
  ci.py --plan   print the schedule that the expected times give, and the
                 chain behind its last step, running nothing
  ci.py --plan --add-flow
                 the same with one more full-size flow like 2.0's (its
                 layout, checks, early check, and function checks with
                 coverage and mutants)
"""
import csv
import os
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


# Sign-off's function checks: every configuration gets lock, design and
# bench; the level's own configuration (and the release under work, when
# there is one) also gets coverage and mutants.  Releases 1.1 to 1.3 get
# those, and the early check on their DEFs, in their whole sign-off (make
# signoff-1.1 to signoff-1.3); at each landing, the check of their inputs
# (scripts/release_inputs.py) with the check of the released DEFs
# (scripts/check_release_defs.py) fails on every change that those checks
# could catch.
FULL = "lock,design,bench,coverage,mutants"
BASIC = "lock,design,bench"


# the ECOs' checks run their simulations, equivalence and mask comparison
# at 4 threads
AT4 = "SIM_THREADS=4 EQUIV_THREADS=4 MASK_THREADS=4"


def signoff_function(config, only, out, cores):
    return f"signoff run {config} --only {only} --out build/signoff/{out} -j {cores}"


L = "layout"
STEPS = [
    # The platform, the patched sources and the stamps that the syntheses
    # share, one after another: they write the content stamps of shared
    # files, which every later make call only reads (every other step waits
    # for them).
    Step("platform", "make platform", est=1),
    Step("r2_sources", "make r2-sources", ["platform"], est=1),
    Step("eco1_sources", "make eco1-sources", ["r2_sources"], est=1),
    Step("eco2_sources", "make eco2-sources", ["eco1_sources"], est=1),
    Step("eco3_sources", "make eco3-sources", ["eco2_sources"], est=1),
    Step("shared_stamps", "make shared-stamps", ["eco3_sources"], est=1),

    # The 1.0 flow at full size: synthesis and placement, then the clock
    # tree and global route, at 4 threads; then detailed routing with the
    # timing ECO, and the final database that release 1.1 starts from, at
    # 8; its GDS on one core.
    Step("flow_place", "make flow-placed THREADS=4", [], 4, 4, 200, L),
    Step("flow_groute", "make flow-groute THREADS=4", ["flow_place"], 4, 4, 300, L),
    Step("flow", "make ci-flow", ["flow_groute"], 8, 4, 330, L),
    Step("flow_final", "make build/flow/final.odb", ["flow"], 8, 3, 32, L),
    Step("flow_gds", "make flow-final", ["flow_final"], 1, 2, 20),
    # releases 1.1 to 1.3: the synthesis of each at 4 threads on the check
    # pool, then each ECO on the routed database before it, then its GDS on
    # one core
    Step("eco1_synth", "make eco1-synth THREADS=4", [], 4, 3, 50),
    Step("eco2_synth", "make eco2-synth THREADS=4", [], 4, 3, 40),
    Step("eco3_synth", "make eco3-synth THREADS=4", [], 4, 3, 40),
    Step("eco1_flow", "make build/eco1/final.odb", ["flow_final", "eco1_synth"], 8, 4, 66, L),
    Step("eco1_gds", "make eco1", ["eco1_flow"], 1, 2, 20),
    Step("eco2_flow", "make build/eco2/final.odb", ["eco1_flow", "eco2_synth"], 8, 3, 45, L),
    Step("eco2_gds", "make eco2", ["eco2_flow"], 1, 2, 20),
    Step("eco3_flow", "make build/eco3/final.odb", ["eco2_flow", "eco3_synth"], 8, 3, 40, L),
    Step("eco3_gds", "make eco3", ["eco3_flow"], 1, 2, 20),
    # Release 2.0 at full size: the stages before detailed routing at 4
    # threads beside those of 1.0, then detailed routing, the timing ECO and
    # the final database and GDS at 8, after the 1.3 ECO, so that the last
    # layout step is the one with the shortest checks after it (the only
    # edge here that is not an input).
    Step("r2_place", "make r2-placed THREADS=4", [], 4, 4, 210, L),
    Step("r2_groute", "make r2-groute THREADS=4", ["r2_place"], 4, 4, 420, L),
    Step("r2_flow", "make r2-ci-flow", ["r2_groute", "eco3_flow"], 8, 4, 280, L),
    Step("r2_final", "make r2", ["r2_flow"], 8, 3, 60, L),

    # the model and the RTL
    Step("model_tests", f"{PY} -m pytest -q model", est=5),
    Step("ci_test", f"{PY} scripts/test_ci.py", est=3),
    Step("model_cases", f"{PY} model/gen_cases.py --check", est=15),
    Step("reset_check", "make check-reset", cores=2, est=5),
    Step("reset_check_test", "make test-check-reset", cores=2, est=5),
    Step("mutant_proofs", "make prove-mutants", cores=2, est=170),
    Step("eco2_drops_owed", "make -C tests/unit/heap drops-owed-check", ["eco2_sources"], 2, est=100),
    Step("regs_core_reset_read", "make -C tests/unit/regs core-reset-read-check",
         ["eco3_sources", "r2_sources"], 2, est=50),
    Step("regs_no_snapshot", "make -C tests/unit/regs core-reset-read-no-snapshot-check",
         ["eco3_sources"], 2, est=15),

    # sign-off's function checks of each configuration, and the inputs of
    # the released ECO configurations
    Step("signoff_function", signoff_function("signoff/kohuhu_sd.toml", FULL, "ci_function", 3),
         ["platform"], 3, 6, 1000),
    Step("eco1_signoff_function", signoff_function("signoff/kohuhu_sd_eco1.toml", BASIC, "ci_eco1_function", 1),
         ["eco1_sources"], 1, 3, 350),
    Step("eco2_signoff_function", signoff_function("signoff/kohuhu_sd_eco2.toml", BASIC, "ci_eco2_function", 1),
         ["eco2_sources"], 1, 3, 350),
    Step("eco3_signoff_function", signoff_function("signoff/kohuhu_sd_eco3.toml", BASIC, "ci_eco3_function", 1),
         ["eco3_sources"], 1, 3, 350),
    Step("r2_signoff_function", signoff_function("signoff/kohuhu_sd_1250.toml", BASIC, "ci_r2_function", 1),
         ["r2_sources"], 1, 3, 350),
    Step("eco1_release_inputs", "make eco1-release-inputs", ["eco1_sources"], est=2),
    Step("eco2_release_inputs", "make eco2-release-inputs", ["eco2_sources"], est=2),
    Step("eco3_release_inputs", "make eco3-release-inputs", ["eco3_sources"], est=2),
    Step("release_inputs_test", "make test-release-inputs", ["eco2_sources"], est=5),

    # the 1.0 layout's checks, and sign-off's early check on the placement
    Step("signoff_early", "make early EARLY_CORES=4", ["flow_place"], 4, 9, 711),
    Step("power_sources", "make check-power-sources", ["flow_place"], est=2),
    Step("floorplan_check", "make check-floorplan", ["flow_place"], est=12),
    Step("floorplan_check_test", "make test-check-floorplan", ["flow_place"], est=50),
    Step("gds_layers", "make check-gds", ["flow_gds"], est=30),
    Step("gds_layers_test", "make test-check-gds", ["flow_gds"], est=28),
    Step("scan_shift", "make check-scan", ["flow_final"], 2, est=40),
    Step("scan_shift_test", "make test-check-scan", ["flow_final"], 2, est=80),
    Step("thresholds", "make check-vt", ["flow_final"], est=3),
    Step("thresholds_test", "make test-check-vt", ["flow_final"], est=11),
    Step("equivalence", "make equiv", ["flow_final"], 2, 4, 150),

    # releases 1.1 to 1.3: the checks of each ECO's layout and netlist
    Step("eco1_checks", f"{AT4} make eco1-checks", ["eco1_gds"], 4, 4, 185),
    Step("eco2_checks", f"{AT4} make eco2-checks", ["eco2_gds", "eco1_gds"], 4, 2, 255),
    Step("eco2_masks_test", "make test-eco2-masks", ["eco1_gds"], est=20),
    Step("eco3_checks", f"{AT4} make eco3-checks", ["eco3_gds", "eco2_gds"], 4, 2, 301),

    # release 2.0: the pins against the 1.2 DEF, sign-off's early check on
    # the placement (its configuration names the 1.2 DEF for frozen, which
    # the early check does not run), and the checks of the final layout
    # with the equivalence proof
    Step("r2_pins", "make r2-pins-check", ["eco2_flow"], est=5),
    Step("r2_signoff_early", "make r2-early EARLY_CORES=4", ["r2_place"], 4, 9, 547),
    Step("r2_checks", "make r2-checks", ["r2_final"], 2, 4, 200),

    # every released DEF against the SHA-256 of runs/runs.csv
    Step("release_defs", f"{PY} scripts/check_release_defs.py",
         ["flow_gds", "eco1_gds", "eco2_gds", "eco3_gds", "r2_final"], est=2),
]


# Each step's time in the run ci-sched2 of runs/ci_time.rst (seconds), which
# orders the steps; a step not in it keeps the estimate given above (the
# early checks and the ECOs' checks, whose settings changed after that run,
# with their times of ci-sched1).
MEASURED = {
    "platform": 1, "r2_sources": 1, "eco1_sources": 1, "eco2_sources": 1, "eco3_sources": 1,
    "shared_stamps": 1, "flow_place": 254, "r2_place": 265, "signoff_function": 1015,
    "eco1_synth": 79, "eco2_synth": 77, "eco3_synth": 71, "eco3_signoff_function": 248,
    "eco2_signoff_function": 249, "r2_signoff_function": 242, "eco1_signoff_function": 222,
    "flow_groute": 289, "r2_groute": 387, "flow": 313, "flow_final": 25,
    "eco1_flow": 75, "eco2_flow": 49, "eco1_gds": 23, "eco3_flow": 35,
    "eco2_gds": 29, "r2_flow": 219, "eco3_gds": 32, "r2_final": 77,
    "r2_checks": 242, "equivalence": 154,
    "mutant_proofs": 132, "scan_shift_test": 104, "eco2_drops_owed": 79,
    "regs_core_reset_read": 64, "flow_gds": 25, "floorplan_check_test": 59, "scan_shift": 36,
    "regs_no_snapshot": 20, "gds_layers_test": 30, "eco2_masks_test": 28, "thresholds_test": 15,
    "floorplan_check": 8, "model_cases": 13, "gds_layers": 12, "release_inputs_test": 11,
    "model_tests": 7, "r2_pins": 6, "thresholds": 6, "eco1_release_inputs": 2,
    "reset_check_test": 3, "eco2_release_inputs": 3, "reset_check": 2, "eco3_release_inputs": 3,
    "release_defs": 2, "power_sources": 1,
}
for _s in STEPS:
    _s.est = MEASURED.get(_s.name, _s.est)

SETUP = ["platform", "r2_sources", "eco1_sources", "eco2_sources", "eco3_sources", "shared_stamps"]
for _s in STEPS:
    if _s.name not in SETUP and "shared_stamps" not in _s.deps:
        _s.deps.append("shared_stamps")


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


def add_flow():
    """A copy of the 2.0 flow's steps, its checks, early check and function
    checks with coverage and mutants (a release under work), for the plan of
    one more full-size flow."""
    copies = {}
    for name in ("r2_place", "r2_groute", "r2_flow", "r2_final", "r2_checks", "r2_signoff_early",
                 "r2_signoff_function"):
        o = next(s for s in STEPS if s.name == name)
        deps = ["new_" + d if d.startswith("r2_") and d != "r2_sources" else d for d in o.deps]
        copies[name] = Step("new_" + name, o.cmd, deps, o.cores, o.mem, o.est, o.pool)
    f = copies["r2_signoff_function"]
    f.cores, f.est = 3, 1000
    STEPS.extend(copies.values())
    next(s for s in STEPS if s.name == "release_defs").deps.append("new_r2_final")


def main():
    if sys.argv[1:2] == ["--plan"]:
        if sys.argv[2:] == ["--add-flow"]:
            add_flow()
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
