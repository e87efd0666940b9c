#!/usr/bin/env python3
"""Sample the processes of a CI run and attribute their cores and memory to
the CI step that started them.

A step of scripts/ci.py runs its command with standard output sent to
build/ci/NAME.log, and every process that the command starts inherits that
output unless it redirects it, so a process belongs to the step NAME of the
nearest ancestor (or itself) whose standard output is such a log.  Every
INTERVAL seconds the sampler reads /proc and, for each step, sums over its
processes

  - the resident memory (VmRSS), giving the step's peak memory, and
  - the processor time of each process and of its children that have ended
    and been waited for (utime + stime + cutime + cstime), which grows with
    the step's whole processor time; its rise between two samples divided by
    the interval gives the cores that the step kept busy.

It also records the machine's memory in use (MemTotal - MemAvailable) and
the cores busy in all (from /proc/stat).  It stops when the process --pid
ends, or on SIGTERM or SIGINT, and then writes a table with a row per step:
first and last seen (seconds from the sampler's start), processor seconds,
mean cores over the step's life, peak cores over one interval, and peak
memory in GB; the last row, '(machine)', holds the whole machine's figures.
The processor seconds of a process that ends between two samples, before its
parent waits for it, are not counted; the interval bounds what is missed at
each step's end.

Usage: ci_profile.py --log-dir build/ci --out build/ci/profile.csv [--pid N]
"""
import argparse
import csv
import os
import signal
import sys
import time

TICK = os.sysconf("SC_CLK_TCK")


def read_procs(log_dir):
    """pid -> (ppid, ticks, rss_kb, step or None)"""
    procs = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        pid = int(name)
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            fields = stat[stat.rindex(")") + 2:].split()
            ppid = int(fields[1])
            ticks = sum(int(x) for x in fields[11:15])
            rss = 0
            with open(f"/proc/{pid}/status") as f:
                for line in f:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
                        break
            step = None
            try:
                target = os.readlink(f"/proc/{pid}/fd/1")
                if os.path.dirname(target) == log_dir and target.endswith(".log"):
                    step = os.path.basename(target)[:-4]
            except OSError:
                pass
            procs[pid] = (ppid, ticks, rss, step)
        except (OSError, ValueError, IndexError):
            continue
    return procs


def attribute(procs):
    """step -> (ticks, rss_kb) summed over its processes.  A process counts
    for its nearest ancestor-or-self with a step.  Processor time: each
    process's own and waited children's; a child still alive is counted in
    itself, and a child already waited for is in its parent's cutime."""
    cache = {}

    def step_of(pid):
        chain = []
        found = None
        while pid in procs:
            if pid in cache:
                found = cache[pid]
                break
            chain.append(pid)
            s = procs[pid][3]
            if s is not None:
                found = s
                break
            pid = procs[pid][0]
        for p in chain:
            cache[p] = found
        return found

    totals = {}
    for pid, (ppid, ticks, rss, _) in procs.items():
        s = step_of(pid)
        if s is None:
            continue
        t, r = totals.get(s, (0, 0))
        # a step's top process: its parent belongs to no step (the shell of
        # the CI scheduler); its cutime holds waited children, counted once
        totals[s] = (t + ticks, r + rss)
    return totals


def machine():
    mem = {}
    with open("/proc/meminfo") as f:
        for line in f:
            k, v = line.split(":")
            mem[k] = int(v.split()[0])
    with open("/proc/stat") as f:
        cpu = [int(x) for x in f.readline().split()[1:]]
    busy = sum(cpu) - cpu[3] - cpu[4]
    return (mem["MemTotal"] - mem["MemAvailable"]), busy


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--log-dir", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--pid", type=int)
    ap.add_argument("--interval", type=float, default=2.0)
    a = ap.parse_args()
    log_dir = os.path.abspath(a.log_dir)

    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    signal.signal(signal.SIGINT, lambda *_: stop.append(1))

    t0 = time.monotonic()
    rows = {}     # step -> dict
    last = {}     # step -> (time, ticks)
    m_mem_peak = 0
    m_busy0 = None
    m_last = None
    m_cores_peak = 0.0
    while not stop:
        now = time.monotonic() - t0
        procs = read_procs(log_dir)
        for s, (ticks, rss) in attribute(procs).items():
            r = rows.setdefault(s, {"first": now, "last": now, "ticks": 0,
                                    "cores_peak": 0.0, "rss_peak": 0})
            r["last"] = now
            r["ticks"] = max(r["ticks"], ticks)
            r["rss_peak"] = max(r["rss_peak"], rss)
            if s in last:
                lt, lticks = last[s]
                if now > lt:
                    r["cores_peak"] = max(r["cores_peak"],
                                          (ticks - lticks) / TICK / (now - lt))
            last[s] = (now, ticks)
        mem, busy = machine()
        m_mem_peak = max(m_mem_peak, mem)
        if m_busy0 is None:
            m_busy0 = busy
        if m_last is not None and now > m_last[0]:
            m_cores_peak = max(m_cores_peak, (busy - m_last[1]) / TICK / (now - m_last[0]))
        m_last = (now, busy)
        if a.pid is not None and not os.path.exists(f"/proc/{a.pid}"):
            break
        time.sleep(a.interval)

    end = time.monotonic() - t0
    os.makedirs(os.path.dirname(os.path.abspath(a.out)), exist_ok=True)
    with open(a.out, "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["step", "first_s", "last_s", "cpu_s", "mean_cores",
                    "peak_cores", "peak_rss_gb"])
        for s, r in sorted(rows.items(), key=lambda kv: kv[1]["first"]):
            span = max(r["last"] - r["first"], a.interval)
            cpu = r["ticks"] / TICK
            w.writerow([s, f"{r['first']:.0f}", f"{r['last']:.0f}", f"{cpu:.0f}",
                        f"{cpu / span:.2f}", f"{r['cores_peak']:.2f}",
                        f"{r['rss_peak'] / 1048576:.2f}"])
        cpu = (m_last[1] - m_busy0) / TICK if m_last else 0
        w.writerow(["(machine)", "0", f"{end:.0f}", f"{cpu:.0f}",
                    f"{cpu / max(end, a.interval):.2f}", f"{m_cores_peak:.2f}",
                    f"{m_mem_peak / 1048576:.2f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
