"""Spill store occupancy and drops over the SNR range, for setting SPILL_DEPTH."""

import argparse
import collections
import multiprocessing
import sys
import time

from channel import Channel, make_generator
from kohuhu_model import MAX_CAP, MIN_CAP, detect, search

UNBOUNDED = 64
ENDINGS = ("leaf", "best", "deepest", "deepest leaf")


def draw(snr_db, count, seed):
    generator = make_generator(seed)
    workload = []
    for _ in range(count):
        channel = Channel(generator)
        _, y = channel.receive(generator, snr_db)
        workload.append((channel.rows, y))
    return workload


def run_point(job):
    cap, snr_db, count, scale, depths, seed = job
    workload = draw(snr_db, count, seed + snr_db)
    decisions = []
    summary = collections.Counter()
    for rows, y in workload:
        decision = detect(rows, y, cap, scale, spill_depth=UNBOUNDED)
        decisions.append(decision)
        summary["vectors"] += 1
        summary["capped"] += decision.cap_flag
        summary["saturated"] += decision.saturated
        summary[decision.ending] += 1
        for field in ("passes", "max_entries", "max_heap", "max_spill"):
            summary[field] = max(summary[field], getattr(decision, field))

    # Only vectors that overflow a depth can drop there, and up to the first drop the
    # search is the same as with an unbounded store, so the rest need no rerun.
    drops = {}
    for depth in depths:
        total = vectors = changed = 0
        for (rows, y), reference in zip(workload, decisions):
            if reference.max_spill > depth:
                result = search(rows, y, cap, scale, spill_depth=depth)
                assert result.drops > 0
                total += result.drops
                vectors += 1
                changed += not result.same_decision(reference)
        drops[depth] = (total, vectors, changed)
    return cap, snr_db, summary, drops


def every_cap(snr_points, count, scale, seed):
    for snr_db in snr_points:
        for rows, y in draw(snr_db, count, seed + snr_db):
            for cap in range(MIN_CAP, MAX_CAP + 1):
                decision = detect(rows, y, cap, scale, spill_depth=UNBOUNDED)
                assert decision.passes <= cap


def simple_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:>{width}}" for item, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{item!s:>{width}}" for item, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def percent(part, whole):
    return f"{100 * part / whole:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=int, default=3000)
    parser.add_argument("--snr", type=int, nargs=2, default=(0, 35))
    parser.add_argument("--band", type=int, default=5, help="SNR band width of the first table")
    parser.add_argument("--caps", type=int, nargs="+", default=(8, 11, 24))
    parser.add_argument("--scale", type=int, default=6)
    parser.add_argument("--depths", type=int, nargs=2, default=(1, 8))
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    depths = list(range(arguments.depths[0], arguments.depths[1] + 1))
    snr_points = range(arguments.snr[0], arguments.snr[1] + 1)
    jobs = [(cap, snr_db, arguments.vectors, arguments.scale, depths, arguments.seed)
            for cap in arguments.caps for snr_db in snr_points]
    start = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run_point, jobs, chunksize=1)

    # endings and occupancy by SNR band
    rows = []
    for cap in arguments.caps:
        for low in range(snr_points[0], snr_points[-1] + 1, arguments.band):
            high = min(low + arguments.band - 1, snr_points[-1])
            band = collections.Counter()
            for result_cap, snr_db, summary, _ in results:
                if result_cap == cap and low <= snr_db <= high:
                    for field, amount in summary.items():
                        if field in ("passes", "max_entries", "max_heap", "max_spill"):
                            band[field] = max(band[field], amount)
                        else:
                            band[field] += amount
            vectors = band["vectors"]
            rows.append([cap, f"{low}-{high}" if high > low else f"{low}", vectors,
                         percent(band["capped"], vectors),
                         *(percent(band[ending], vectors) for ending in ENDINGS),
                         percent(band["saturated"], vectors), band["passes"],
                         band["max_entries"], band["max_spill"]])
    print(simple_table(["CAP", "SNR dB", "vectors", "capped %", "leaf %", "best %", "deepest %",
                        "deepest leaf %", "saturated %", "max passes", "max entries",
                        "max spill"], rows))
    print()

    # drops by depth
    rows = []
    for cap in arguments.caps:
        for depth in depths:
            per_snr = [(drops[depth], snr_db) for result_cap, snr_db, _, drops in results
                       if result_cap == cap]
            total = sum(item[0][0] for item in per_snr)
            if total == 0 and any(row[0] == cap and row[2] == 0 for row in rows):
                continue
            vectors = sum(item[0][1] for item in per_snr)
            changed = sum(item[0][2] for item in per_snr)
            worst = max(per_snr)[1] if total else "-"
            rows.append([cap, depth, total, vectors, changed, worst])
    print(simple_table(["CAP", "SPILL_DEPTH", "drops", "vectors", "decisions changed",
                        "worst SNR dB"], rows))
    print()

    for cap in arguments.caps:
        summaries = [summary for result_cap, _, summary, _ in results if result_cap == cap]
        print(f"CAP {cap}: max spill occupancy {max(s['max_spill'] for s in summaries)}, "
              f"max passes {max(s['passes'] for s in summaries)}, "
              f"max entries in heap and spill {max(s['max_entries'] for s in summaries)}, "
              f"max heap entries {max(s['max_heap'] for s in summaries)}")

    every_cap(range(snr_points[0], snr_points[-1] + 1, 5), 100, arguments.scale,
              arguments.seed + 4000)
    print(f"every CAP from {MIN_CAP} to {MAX_CAP}: no search took more passes than CAP")
    print(f"{len(jobs) * arguments.vectors} searches in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
