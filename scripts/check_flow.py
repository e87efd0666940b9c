#!/usr/bin/env python3
"""Judges a layout stage from its reports and logs, as CI runs it.

It fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply, an unrouted net, global route
overflow, a router rule violation, a slew, load or fanout miss, or negative
slack that the pending list does not name (kohuhu_sd:flow:setup or kohuhu_sd:flow:hold). A report that
is missing, or a line that cannot be read, fails too.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "kohuhu_sd"

# logs of the stages that read the constraints on the way to the stage judged
PLACED = ["floorplan", "global_place", "detail_place", "cts", "global_route"]
LOGS = {
    "groute": PLACED,
    "droute": PLACED + ["detail_route"],
    "eco": PLACED + ["detail_route", "eco"],
    "final": PLACED + ["detail_route", "eco", "final"],
    "eco1": ["eco1"],
    "eco2": ["eco2"],
    "eco3": ["eco3"],
}
# The ECOs of releases 1.1 to 1.3 run as one stage each on the routed
# database before them and write the final reports.
REPORTS_OF = {"eco1": "final", "eco2": "final", "eco3": "final"}

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")


class Judge:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0

    def pending_reason(self, key):
        for pattern, reason in self.pending:
            if fnmatch.fnmatchcase(key, pattern):
                return reason
        return None

    def check(self, key, good, detail):
        if good:
            self.passed += 1
            print(f"PASS {key}: {detail}")
            return
        reason = self.pending_reason(key) if key.startswith(f"{DESIGN}:flow:") and key.split(":")[2] in (
            "setup", "hold") else None
        if reason is not None:
            self.passed += 1
            print(f"OPEN {key}: {detail} (pending: {reason})")
            return
        self.failed += 1
        print(f"FAIL {key}: {detail}")

    def broken(self, key, detail):
        self.failed += 1
        print(f"FAIL {key}: {detail}")


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2 or ":" not in parts[0]:
            sys.exit(f"check_flow: {path}:{number} is no 'key  reason' row")
        rows.append((parts[0], parts[1]))
    return rows


def read_pairs(path):
    """Key and value lines, as flow/route_checks.tcl writes them."""
    pairs = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}: unreadable line '{line}'")
        if parts[0] in ("unrouted",):
            continue
        pairs[parts[0]] = parts[1]
    return pairs


def final_overflow(log):
    """Total overflow of the last global route in a log."""
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", log.read_text(),
                        re.MULTILINE)
    if not totals:
        raise ValueError(f"{log}: no congestion table")
    return int(totals[-1][2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", type=Path)
    parser.add_argument("--stage", default="droute", choices=sorted(LOGS))
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    args = parser.parse_args()

    reports = args.flow / "reports"
    logs = args.flow / "logs"
    report_stage = REPORTS_OF.get(args.stage, args.stage)
    judge = Judge(read_pending(args.pending))
    prefix = f"{DESIGN}:flow"

    # constraints
    for stage in LOGS[args.stage]:
        path = logs / f"{stage}.log"
        if not path.exists():
            judge.broken(f"{prefix}:sdc", f"{path} is missing")
            continue
        unmatched = [line for line in path.read_text().splitlines() if UNMATCHED.search(line)]
        judge.check(f"{prefix}:sdc:{stage}", not unmatched,
                    f"{len(unmatched)} constraints match nothing" + (f", first: {unmatched[0]}" if unmatched else ""))

    # The global route stage has no extraction, so endpoints are judged later.
    # Input ports that nothing reads are listed by the timer as unconstrained
    # endpoints too; flow/route_checks.tcl counts them apart, and the two
    # counts must add up to the timer's.
    if args.stage != "groute":
        try:
            text = (reports / f"{report_stage}_check_setup.txt").read_text()
            found = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", text)
            if not found and "unconstrained" in text:
                raise ValueError("unreadable line about unconstrained endpoints")
            listed = int(found.group(1)) if found else 0
            timing = read_pairs(reports / f"{report_stage}_timing.txt")
            endpoints = int(timing["unconstrained_endpoints"])
            unread = int(timing["unread_inputs"])
            if endpoints + unread != listed:
                raise ValueError(f"{endpoints} endpoints and {unread} unread inputs, but the timer lists {listed}")
            judge.check(f"{prefix}:unconstrained", endpoints == 0, f"{endpoints} unconstrained endpoints")
            if unread:
                print(f"NOTE {prefix}:unread_inputs: {unread} input ports drive nothing (listed in "
                      f"{report_stage}_check_setup.txt)")
        except (OSError, KeyError, ValueError) as error:
            judge.broken(f"{prefix}:unconstrained", str(error))

    # global route
    # The ECO's incremental global route prints no congestion table, so its
    # overflow is not judged here; its nets are held to the router's rule
    # check and the unrouted count below.
    if args.stage in REPORTS_OF:
        print(f"NOTE {prefix}:overflow: not judged for the incremental global route of the ECO")
    else:
        try:
            overflow = final_overflow(logs / "global_route.log")
            judge.check(f"{prefix}:overflow", overflow == 0, f"global route overflow {overflow}")
        except (OSError, ValueError) as error:
            judge.broken(f"{prefix}:overflow", str(error))

    if args.stage == "groute":
        print(f"{judge.passed} passed, {judge.failed} failed")
        sys.exit(1 if judge.failed else 0)

    # physical checks of the routed database
    try:
        checks = read_pairs(reports / f"{report_stage}_checks.txt")
        needed = ["drc_markers", "unrouted_nets", "supply_VDD", "supply_VSS", "supply_pins_unconnected",
                  "macros_illegal"]
        missing = [key for key in needed if key not in checks]
        if missing:
            raise ValueError(f"{report_stage}_checks.txt lacks {', '.join(missing)}")
        judge.check(f"{prefix}:drc", checks["drc_markers"] == "0", f"{checks['drc_markers']} router rule markers")
        judge.check(f"{prefix}:unrouted", checks["unrouted_nets"] == "0", f"{checks['unrouted_nets']} unrouted nets")
        for net in ("VDD", "VSS"):
            judge.check(f"{prefix}:supply:{net}", checks[f"supply_{net}"] == "connected", f"{net} {checks[f'supply_{net}']}")
        judge.check(f"{prefix}:supply:pins", checks["supply_pins_unconnected"] == "0",
                    f"{checks['supply_pins_unconnected']} supply pins on no net")
        judge.check(f"{prefix}:macros", checks["macros_illegal"] == "0", f"{checks['macros_illegal']} illegal macros")
    except (OSError, ValueError) as error:
        judge.broken(f"{prefix}:physical", str(error))

    # slack on extracted wires
    try:
        timing = read_pairs(reports / f"{report_stage}_timing.txt")
        for side, key in (("setup", "setup_wns"), ("hold", "hold_wns")):
            if key not in timing:
                raise ValueError(f"{report_stage}_timing.txt lacks {key}")
            slack = float(timing[key])
            judge.check(f"{prefix}:{side}", slack >= 0, f"worst {side} slack {slack:.2f} ps")
        if "limit_violations" not in timing:
            raise ValueError(f"{report_stage}_timing.txt lacks limit_violations")
        judge.check(f"{prefix}:limits", timing["limit_violations"] == "0",
                    f"{timing['limit_violations']} slew, load or fanout misses")
    except (OSError, ValueError) as error:
        judge.broken(f"{prefix}:slack", str(error))

    print(f"{judge.passed} passed, {judge.failed} failed")
    sys.exit(1 if judge.failed else 0)


if __name__ == "__main__":
    main()
