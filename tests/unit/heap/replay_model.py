"""Replay a heap testbench trace through the reference model's structural heap."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from kohuhu_model import Entry, StructuralHeap  # noqa: E402


def entry(word):
    return Entry(word >> 12, (word >> 9) & 7, (word >> 4) & 31, word & 15)


def describe(item):
    if item is None:
        return "-"
    word = (item.metric << 12) | (item.level << 9) | (item.record << 4) | item.index
    return f"{word:08x}"


def replay(lines):
    depth = None
    heaps = {}
    pending = {}
    counts = {"pass": 0, "look": 0, "drops": 0}
    mismatches = []

    def expect_smallest(number, context, best):
        smallest = heaps[context].smallest()
        if describe(smallest) != best:
            mismatches.append(f"line {number}: context {context} smallest {describe(smallest)}, bench {best}")

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "depth" and len(words) == 2:
            depth = int(words[1])
        elif kind == "clear" and len(words) == 2 and depth is not None:
            heaps[int(words[1])] = StructuralHeap(depth)
        elif kind == "look" and len(words) == 3:
            context = int(words[1])
            expect_smallest(number, context, words[2])
            counts["look"] += 1
        elif kind == "pass" and len(words) == 7:
            context = int(words[1])
            extract = words[2] == "1"
            count = int(words[3])
            new_entries = [entry(int(words[4], 16))]
            if count == 2:
                new_entries.append(entry(int(words[5], 16)))
            expect_smallest(number, context, words[6])
            heap = heaps[context]
            before = heap.drops
            heap.update(extract, new_entries)
            pending[context] = heap.drops - before
            counts["pass"] += 1
        elif kind == "drops" and len(words) == 3:
            context = int(words[1])
            drops = int(words[2])
            model_drops = pending.pop(context, None)
            if model_drops != drops:
                mismatches.append(f"line {number}: context {context} bench dropped {drops}, model {model_drops}")
            counts["drops"] += drops
        else:
            raise SystemExit(f"line {number}: cannot read {line.strip()!r}")
    return counts, mismatches


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: replay_model.py TRACE")
    with open(sys.argv[1]) as trace:
        counts, mismatches = replay(trace)
    for mismatch in mismatches[:20]:
        print(mismatch)
    print(f"replay: {counts['pass']} passes, {counts['look']} repeated passes, {counts['drops']} drops, "
          f"{len(mismatches)} mismatches")
    if mismatches or counts["pass"] == 0:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
