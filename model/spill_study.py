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
    cap, snr_db, count, scale, depths = job
    workload = draw(snr_db, count, seed=1000 + snr_db)
    occupancy = []
    summary = collections.Counter()
    summary["max_passes"] = 0
    summary["max_entries"] = 0
    summary["max_heap"] = 0
    for rows, y in workload:
        decision = detect(rows, y, cap, scale, spill_depth=UNBOUNDED)
        occupancy.append(decision.max_spill)
        summary["vectors"] += 1
        summary["capped"] += decision.cap_flag
        summary["saturated"] += decision.saturated
        summary[decision.ending] += 1
        summary["max_passes"] = max(summary["max_passes"], decision.passes)
        summary["max_entries"] = max(summary["max_entries"], decision.max_entries)
        summary["max_heap"] = max(summary["max_heap"], decision.max_heap)

    # Only vectors that overflow a depth can drop there, and up to the first drop the
    # search is the same as with an unbounded store, so the rest need no rerun.
    drops = {}
    for depth in depths:
        total = vectors = 0
        for (rows, y), seen in zip(workload, occupancy):
            if seen > depth:
                result = search(rows, y, cap, scale, spill_depth=depth)
                assert result.drops > 0
                total += result.drops
                vectors += 1
        drops[depth] = (total, vectors)
    return cap, snr_db, max(occupancy), summary, drops


def every_cap(snr_points, count, scale):
    for snr_db in snr_points:
        for rows, y in draw(snr_db, count, seed=5000 + snr_db):
            for cap in range(MIN_CAP, MAX_CAP + 1):
                decision = detect(rows, y, cap, scale, spill_depth=UNBOUNDED)
                assert decision.passes <= cap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=int, default=3000)
    parser.add_argument("--snr", type=int, nargs=2, default=(0, 35))
    parser.add_argument("--caps", type=int, nargs="+", default=(8, 11, 24))
    parser.add_argument("--scale", type=int, default=6)
    parser.add_argument("--depths", type=int, nargs=2, default=(1, 8))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    depths = list(range(arguments.depths[0], arguments.depths[1] + 1))
    snr_points = range(arguments.snr[0], arguments.snr[1] + 1)
    jobs = [(cap, snr_db, arguments.vectors, arguments.scale, depths)
            for cap in arguments.caps for snr_db in snr_points]
    start = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run_point, jobs, chunksize=1)

    # per cap and SNR
    print(f"{'cap':>4} {'SNR':>4} {'vectors':>7} {'capped':>7} {'leaf':>6} {'best':>6} "
          f"{'deep':>6} {'dleaf':>6} {'sat':>5} {'passes':>6} {'entries':>7} {'heap':>4} {'spill':>5}")
    for cap, snr_db, occupancy, summary, _ in results:
        print(f"{cap:>4} {snr_db:>4} {summary['vectors']:>7} {summary['capped']:>7} "
              + " ".join(f"{summary[ending]:>6}" for ending in ENDINGS)
              + f" {summary['saturated']:>5} {summary['max_passes']:>6} {summary['max_entries']:>7}"
              f" {summary['max_heap']:>4} {occupancy:>5}")

    # per cap and depth
    print()
    print(f"{'cap':>4} {'depth':>5} {'drops':>7} {'vectors':>7} {'worst SNR':>9}")
    for cap in arguments.caps:
        for depth in depths:
            per_snr = [(drops[depth], snr_db) for c, snr_db, _, _, drops in results if c == cap]
            total = sum(item[0][0] for item in per_snr)
            vectors = sum(item[0][1] for item in per_snr)
            worst = max(per_snr)[1] if total else "-"
            print(f"{cap:>4} {depth:>5} {total:>7} {vectors:>7} {worst:>9}")

    for cap in arguments.caps:
        occupancy = max(item[2] for item in results if item[0] == cap)
        passes = max(item[3]["max_passes"] for item in results if item[0] == cap)
        entries = max(item[3]["max_entries"] for item in results if item[0] == cap)
        print(f"cap {cap}: max spill occupancy {occupancy}, max passes {passes}, "
              f"max entries in heap and spill {entries}")

    every_cap(range(0, 36, 5), 100, arguments.scale)
    print(f"every cap {MIN_CAP} to {MAX_CAP}: no search took more passes than CAP")
    print(f"{len(jobs) * arguments.vectors} searches in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
