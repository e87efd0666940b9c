"""Looks for searches whose drops would make one engine owe more than seven to DROPS."""

import argparse
import collections
import multiprocessing
import sys
import time

from find_spill_case import TOP_DIAGONAL, draws
from kohuhu_model import HEAP_SLOTS, Search, StructuralHeap

ENGINE_CONTEXTS = 8
MERGE_STAGE = 11
OWED_LIMIT = 7
KEPT = 8


class CountingHeap(StructuralHeap):
    """The design's heap, keeping the drops and the leftovers of every pass."""

    def __init__(self):
        super().__init__()
        self.pass_drops = []
        self.max_leftovers = 0
        self.max_live = 0

    def update(self, extract, new_entries):
        drops = self.drops
        spilled = self.spilled
        super().update(extract, new_entries)
        self.pass_drops.append(self.drops - drops)
        self.max_leftovers = max(self.max_leftovers, self.spilled - spilled)
        self.max_live = max(self.max_live, self.size() + len(self.spill))


def engine_owed(drop_lists):
    """Largest owed count of one engine whose contexts run these searches.

    Each search's pass with the most drops is placed so that the merges of
    those passes fall on consecutive cycles, which is the worst alignment
    the dispatcher could give them. The drop port sends one drop a cycle.
    """
    drops_at = collections.Counter()
    for context, drops in enumerate(drop_lists[:ENGINE_CONTEXTS]):
        peak = max(range(len(drops)), key=lambda index: drops[index])
        start = context - ENGINE_CONTEXTS * peak
        for index, count in enumerate(drops):
            drops_at[start + ENGINE_CONTEXTS * index + MERGE_STAGE] += count
    owed = 0
    largest = 0
    if drops_at:
        for cycle in range(min(drops_at), max(drops_at) + 1):
            owed = max(0, owed + drops_at[cycle] - 1)
            largest = max(largest, owed)
    return largest


def scan(job):
    seed, cap, scale, top_diagonal, snr_points = job
    totals = collections.Counter()
    worst = []
    for draw in draws(seed, top_diagonal, snr_points):
        heap = CountingHeap()
        decision = Search(draw.channel.rows, draw.y, cap, scale, heap).run()
        pass_most = max(heap.pass_drops, default=0)
        totals["searches"] += 1
        totals["dropping searches"] += decision.drops > 0
        totals["drops"] += decision.drops
        totals["passes with two or more drops"] += sum(count >= 2 for count in heap.pass_drops)
        totals["most drops in a pass"] = max(totals["most drops in a pass"], pass_most)
        totals["most drops in a search"] = max(totals["most drops in a search"], decision.drops)
        totals["most leftovers in a pass"] = max(totals["most leftovers in a pass"], heap.max_leftovers)
        totals["most live entries"] = max(totals["most live entries"], heap.max_live)
        if decision.drops:
            worst.append((pass_most, decision.drops, seed, draw.channel_index, draw.draw_index,
                          draw.snr_db, heap.pass_drops))
    worst.sort(key=lambda item: item[:2], reverse=True)
    return cap, scale, totals, worst[:KEPT]


MAXIMA = ("most drops in a pass", "most drops in a search", "most leftovers in a pass",
          "most live entries")
SUMS = ("searches", "dropping searches", "drops", "passes with two or more drops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs=2, default=(7000, 7039),
                        help="first and last seed of the weak-top channels of model/find_spill_case.py")
    parser.add_argument("--caps", type=int, nargs="+", default=(24, 20, 16))
    parser.add_argument("--scales", type=int, nargs="+", default=(6, 2))
    parser.add_argument("--snr", type=int, nargs="+", default=(0, 3, 6, 10))
    parser.add_argument("--top-diagonal", type=int, default=TOP_DIAGONAL,
                        help="largest R(7,7) of a channel that is searched (32767 takes every channel)")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(seed, cap, scale, arguments.top_diagonal, tuple(arguments.snr))
            for cap in arguments.caps for scale in arguments.scales
            for seed in range(arguments.seeds[0], arguments.seeds[1] + 1)]
    start = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(scan, jobs, chunksize=1)

    # totals by setting
    print(f"seeds {arguments.seeds[0]} to {arguments.seeds[1]}, R(7,7) up to {arguments.top_diagonal}, "
          f"SNR {' '.join(map(str, arguments.snr))} dB, {HEAP_SLOTS} slots")
    overall = collections.Counter()
    everything = []
    for cap in arguments.caps:
        for scale in arguments.scales:
            totals = collections.Counter()
            worst = []
            for result_cap, result_scale, counts, kept in results:
                if (result_cap, result_scale) == (cap, scale):
                    for name in SUMS:
                        totals[name] += counts[name]
                    for name in MAXIMA:
                        totals[name] = max(totals[name], counts[name])
                    worst.extend(kept)
            worst.sort(key=lambda item: item[:2], reverse=True)
            owed = engine_owed([item[-1] for item in worst])
            print(f"CAP {cap} SCALE {scale}: "
                  + ", ".join(f"{totals[name]} {name}" for name in SUMS + MAXIMA)
                  + f", engine owes {owed} at most")
            for name in SUMS:
                overall[name] += totals[name]
            for name in MAXIMA:
                overall[name] = max(overall[name], totals[name])
            everything.extend((cap, scale, *item) for item in worst)

    # the worst searches of all settings in one engine
    everything.sort(key=lambda item: item[2:4], reverse=True)
    owed = engine_owed([item[-1] for item in everything])
    print()
    print("cap scale seed channel draw snr most-in-a-pass drops")
    for cap, scale, pass_most, drops, seed, channel, draw, snr, _ in everything[:ENGINE_CONTEXTS]:
        print(f"{cap:>3} {scale:>5} {seed:>4} {channel:>7} {draw:>4} {snr:>3} {pass_most:>14} {drops:>5}")
    print()
    print(", ".join(f"{overall[name]} {name}" for name in SUMS + MAXIMA))
    print(f"largest owed count of one engine: {owed} (limit {OWED_LIMIT}), "
          f"{overall['searches']} searches in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
