"""Finds vectors whose searches take entries back from the spill store."""

import argparse
import collections
import multiprocessing
import sys
import time

from channel import Channel, make_generator
from kohuhu_model import SPILL_DEPTH, Search, StructuralHeap, search

# A weak top diagonal R(7,7) keeps the level-7 siblings the smallest open nodes
# for most of a search, so that they run out of siblings, which is what a
# top-up needs. At cap 24 and SCALE 6 such channels gave 7 top-ups in 390,960
# searches, and all channels 1 in 180,000.
TOP_DIAGONAL = 50
CHANNELS = 300
DRAWS = 30
SNR_POINTS = (0, 3, 6, 10)


class Draw:
    def __init__(self, seed, channel_index, draw_index, snr_db, channel, indices, y):
        self.seed = seed
        self.channel_index = channel_index
        self.draw_index = draw_index
        self.snr_db = snr_db
        self.channel = channel
        self.indices = indices
        self.y = y


def draws(seed, top_diagonal=TOP_DIAGONAL, snr_points=SNR_POINTS):
    generator = make_generator(seed)
    for channel_index in range(CHANNELS):
        channel = Channel(generator)
        if channel.rows[7][7] > top_diagonal:
            continue
        for draw_index in range(DRAWS):
            snr_db = snr_points[draw_index % len(snr_points)]
            indices, y = channel.receive(generator, snr_db)
            yield Draw(seed, channel_index, draw_index, snr_db, channel, indices, y)


def channel_draws(seed, channel_index, top_diagonal=TOP_DIAGONAL, snr_points=SNR_POINTS):
    found = [draw for draw in draws(seed, top_diagonal, snr_points)
             if draw.channel_index == channel_index]
    assert found, f"channel {channel_index} of seed {seed} is not a weak-top channel"
    return found


class WithoutTopUp(StructuralHeap):
    """The heap with the top-up left out, to see whether a top-up shows at the ports."""

    def update(self, extract, new_entries):
        if len(new_entries) != 1 or not self.spill:
            super().update(extract, new_entries)
            return

        # The extraction is repeated here, since the store is hidden from the descent.
        hole = extract
        if extract and self.smallest() is not self.slots[1]:
            self.spill.pop(0)
            hole = False
        kept = self.spill
        self.spill = []
        super().update(hole, new_entries)

        merged = sorted(kept + self.spill, key=lambda entry: entry.key)
        while len(merged) > self.spill_depth:
            merged.pop()
            self.drops += 1
        self.spill = merged
        self.max_spill = max(self.max_spill, len(merged))


class Outcome:
    """A search at the design's depth, and whether a search with no spill store decides otherwise."""

    def __init__(self, rows, y, cap, scale):
        self.decision = search(rows, y, cap, scale)
        self.taken_back = self.decision.extracted + self.decision.topped_up
        self.no_spill = None
        if self.taken_back:
            self.no_spill = search(rows, y, cap, scale, spill_depth=0)
        self.visible = self.no_spill is not None and not self.decision.same_decision(self.no_spill)
        self.top_up_visible = False
        if self.decision.topped_up:
            other = Search(rows, y, cap, scale, WithoutTopUp()).run()
            self.top_up_visible = (not self.decision.same_decision(other)
                                   or self.decision.drops != other.drops)


def scan(job):
    seed, cap, scale, top_diagonal, snr_points = job
    totals = collections.Counter()
    hits = []
    for draw in draws(seed, top_diagonal, snr_points):
        outcome = Outcome(draw.channel.rows, draw.y, cap, scale)
        decision = outcome.decision
        totals["searches"] += 1
        totals["spilled"] += decision.spilled
        totals["extracted"] += decision.extracted
        totals["topped up"] += decision.topped_up
        totals["dropped"] += decision.drops
        totals["spilling searches"] += decision.spilled > 0
        totals["extracting searches"] += decision.extracted > 0
        totals["topping-up searches"] += decision.topped_up > 0
        totals["dropping searches"] += decision.drops > 0
        totals["changed without spill"] += outcome.visible
        totals["changed without top-up"] += outcome.top_up_visible
        if outcome.taken_back:
            hits.append((draw.seed, draw.channel_index, draw.draw_index, draw.snr_db,
                         decision.spilled, decision.extracted, decision.topped_up,
                         decision.drops, outcome.visible, outcome.top_up_visible))
    return cap, scale, totals, hits


COLUMNS = ("searches", "spilling searches", "spilled", "extracting searches", "extracted",
           "topping-up searches", "topped up", "dropping searches", "dropped",
           "changed without spill", "changed without top-up")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs=2, default=(6000, 6299),
                        help="first and last seed, each giving %d channels" % CHANNELS)
    parser.add_argument("--caps", type=int, nargs="+", default=(24,))
    parser.add_argument("--scales", type=int, nargs="+", default=(6,))
    parser.add_argument("--snr", type=int, nargs="+", default=SNR_POINTS)
    parser.add_argument("--top-diagonal", type=int, default=TOP_DIAGONAL,
                        help="largest R(7,7) of a channel that is searched (32767 takes every channel)")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    jobs = [(seed, cap, scale, arguments.top_diagonal, tuple(arguments.snr))
            for cap in arguments.caps for scale in arguments.scales
            for seed in range(arguments.seeds[0], arguments.seeds[1] + 1)]
    start = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(scan, jobs, chunksize=1)

    # totals by setting
    print(f"SPILL_DEPTH {SPILL_DEPTH}, seeds {arguments.seeds[0]} to {arguments.seeds[1]}, "
          f"R(7,7) up to {arguments.top_diagonal}, SNR {' '.join(map(str, arguments.snr))} dB")
    for cap in arguments.caps:
        for scale in arguments.scales:
            totals = collections.Counter()
            for result_cap, result_scale, counts, _ in results:
                if (result_cap, result_scale) == (cap, scale):
                    totals.update(counts)
            print(f"CAP {cap} SCALE {scale}: "
                  + ", ".join(f"{totals[column]} {column}" for column in COLUMNS))

    # searches that took an entry back
    print()
    # Changed means that the decision differs from that of a search with no spill
    # store, or, for a top-up, that the decision or the drops differ without it.
    header = ("cap", "scale", "seed", "channel", "draw", "snr", "spilled", "extracted",
              "topped-up", "dropped", "changed", "top-up changed")
    print(" ".join(header))
    for cap, scale, _, hits in results:
        for hit in hits:
            fields = (cap, scale, *hit[:-2], *("yes" if flag else "no" for flag in hit[-2:]))
            print(" ".join(f"{field!s:>{len(name)}}" for field, name in zip(fields, header)))
    print(f"{sum(result[2]['searches'] for result in results)} searches in "
          f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
