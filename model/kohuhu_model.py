"""Bit-exact reference model of one Kohuhu-SD search."""

import bisect
import heapq
from dataclasses import dataclass

LEVELS = 8
ROOT_LEVEL = 8
MAX_METRIC = (1 << 20) - 1
CLAMP = 32767
MIN_CAP = 8
MAX_CAP = 24
HEAP_SLOTS = 31
SPILL_DEPTH = 4


# Numbers and formats

def value(index):
    return 2 * index - 15


def fits_signed(number, bits):
    return -(1 << (bits - 1)) <= number < (1 << (bits - 1))


def slice_index(b, diagonal):
    return sum(1 for m in range(-7, 8) if b >= 2 * m * diagonal)


def square(residual, scale):
    magnitude = min(abs(residual), CLAMP)
    return (magnitude * magnitude) >> scale


def add_metric(metric, amount):
    return min(MAX_METRIC, metric + amount)


def next_sibling(k0, up, k):
    if k == k0:
        low = high = k0
        step_up = up
    elif k > k0:
        distance = k - k0
        high = k
        low = max(0, k0 - distance + 1) if up else max(0, k0 - distance)
        step_up = False
    else:
        distance = k0 - k
        low = k
        high = min(15, k0 + distance) if up else min(15, k0 + distance - 1)
        step_up = True

    if low == 0 and high == 15:
        return None
    if step_up and high == 15:
        step_up = False
    elif not step_up and low == 0:
        step_up = True
    return high + 1 if step_up else low - 1


def path_index(path, level):
    return (path >> (4 * level)) & 15


def pack_symbols(indices):
    word = 0
    for stream in range(4):
        byte = (indices[stream + 4] << 4) | indices[stream]
        word |= byte << (8 * stream)
    return word


# Heap entries and node records

class Entry:
    __slots__ = ("metric", "level", "record", "index", "key")

    def __init__(self, metric, level, record, index):
        assert 0 <= metric <= MAX_METRIC and 0 <= level < LEVELS
        assert 0 <= record < 32 and 0 <= index < 16
        self.metric = metric
        self.level = level
        self.record = record
        self.index = index
        self.key = (metric << 5) | record

    def __repr__(self):
        return f"Entry(M={self.metric}, l={self.level}, r={self.record}, k={self.index})"


@dataclass
class Record:
    path: int
    b: int
    k0: int
    up: bool
    parent_metric: int


# Heap and spill store

def _key(entry):
    return entry.key


class StructuralHeap:
    """31-slot heap with a sorted spill store, changed along one descent a pass."""

    def __init__(self, spill_depth=SPILL_DEPTH):
        self.slots = [None] * (HEAP_SLOTS + 1)
        self.spill = []
        self.spill_depth = spill_depth
        self.drops = 0
        self.dropped = False
        self.max_spill = 0
        self.max_size = 0
        self.max_heap_level = 0
        self.spilled = 0
        self.extracted = 0
        self.topped_up = 0

    def size(self):
        return sum(1 for slot in self.slots[1:] if slot is not None)

    def smallest(self):
        root = self.slots[1]
        if self.spill and (root is None or self.spill[0].key < root.key):
            return self.spill[0]
        return root

    def free_slots(self, slot):
        if slot > HEAP_SLOTS:
            return 0
        return (self.slots[slot] is None) + self.free_slots(2 * slot) + self.free_slots(2 * slot + 1)

    def emptier_child(self, slot):
        left = 2 * slot
        if left > HEAP_SLOTS:
            return left
        return left if self.free_slots(left) >= self.free_slots(left + 1) else left + 1

    def update(self, extract, new_entries):
        slots = self.slots
        hole = False
        if extract:
            if self.smallest() is slots[1]:
                slots[1] = None
                hole = True
            else:
                self.spill.pop(0)
                self.extracted += 1

        carry = sorted(new_entries, key=_key)
        if len(carry) == 1 and self.spill:
            bisect.insort(carry, self.spill.pop(0), key=_key)
            self.topped_up += 1

        slot = 1
        while slot <= HEAP_SLOTS:
            children = [child for child in (2 * slot, 2 * slot + 1)
                        if child <= HEAP_SLOTS and slots[child] is not None]
            if hole:
                winner = min(children, key=lambda child: slots[child].key) if children else None
                if carry and (winner is None or carry[0].key < slots[winner].key):
                    slots[slot] = carry.pop(0)
                    hole = False
                    slot = self.emptier_child(slot)
                elif winner is not None:
                    slots[slot] = slots[winner]
                    slots[winner] = None
                    slot = winner
                else:
                    break
            else:
                if slots[slot] is None:
                    if carry:
                        slots[slot] = carry.pop(0)
                elif carry and carry[0].key < slots[slot].key:
                    displaced = slots[slot]
                    slots[slot] = carry.pop(0)
                    bisect.insort(carry, displaced, key=_key)
                slot = self.emptier_child(slot)

        for entry in carry:
            bisect.insort(self.spill, entry, key=_key)
        self.spilled += len(carry)
        while len(self.spill) > self.spill_depth:
            self.spill.pop()
            self.drops += 1
            self.dropped = True

        self.check()
        self.max_spill = max(self.max_spill, len(self.spill))
        self.max_size = max(self.max_size, self.size())
        for slot in range(HEAP_SLOTS, 0, -1):
            if slots[slot] is not None:
                self.max_heap_level = max(self.max_heap_level, slot.bit_length())
                break

    def check(self):
        slots = self.slots
        for slot in range(2, HEAP_SLOTS + 1):
            if slots[slot] is not None:
                parent = slots[slot // 2]
                assert parent is not None, "valid slot below a free slot"
                assert parent.key < slots[slot].key, "heap order broken"
        assert all(a.key < b.key for a, b in zip(self.spill, self.spill[1:]))


class PlainQueue:
    """Ordinary priority queue on the key {M, r}."""

    def __init__(self):
        self.items = []
        self.drops = 0
        self.dropped = False
        self.max_spill = 0
        self.max_size = 0
        self.max_heap_level = 0
        self.spill = []
        self.spilled = 0
        self.extracted = 0
        self.topped_up = 0

    def size(self):
        return len(self.items)

    def smallest(self):
        return self.items[0][1] if self.items else None

    def update(self, extract, new_entries):
        if extract:
            heapq.heappop(self.items)
        for entry in new_entries:
            heapq.heappush(self.items, (entry.key, entry))
        keys = [key for key, _ in self.items]
        assert len(set(keys)) == len(keys), "two live entries share a key"
        self.max_size = max(self.max_size, len(self.items))


# Search

@dataclass
class Decision:
    indices: list
    symbols: int
    metric: int
    cap_flag: int
    passes: int
    ending: str
    max_heap: int
    max_entries: int
    max_spill: int
    max_heap_level: int
    drops: int
    saturated: bool
    spilled: int = 0
    extracted: int = 0
    topped_up: int = 0
    drop_flag: int = 0

    def expected_word(self, tag):
        return (self.cap_flag << 60) | (self.metric << 40) | (self.symbols << 8) | tag

    def same_decision(self, other):
        return (self.symbols, self.metric, self.cap_flag) == (other.symbols, other.metric, other.cap_flag)


class Search:
    def __init__(self, rows, y, cap, scale, queue):
        assert MIN_CAP <= cap <= MAX_CAP and 0 <= scale <= 15
        for level in range(LEVELS):
            assert rows[level][level] > 0, "diagonal must be positive"
            assert all(fits_signed(entry, 16) for entry in rows[level])
        assert all(fits_signed(component, 16) for component in y)
        self.rows = rows
        self.y = y
        self.cap = cap
        self.scale = scale
        self.queue = queue
        self.records = []
        self.saturated = False
        self.max_entries = 0

    def cancelled(self, level, path):
        row = self.rows[level]
        b = self.y[level] - sum(row[j] * value(path_index(path, j)) for j in range(level + 1, LEVELS))
        assert fits_signed(b, 23)
        return b

    def residual(self, level, b, index):
        e = b - self.rows[level][level] * value(index)
        assert fits_signed(e, 24)
        return e

    def best_child(self, metric, level, path, pass_number):
        child_level = level - 1
        b = self.cancelled(child_level, path)
        k0 = slice_index(b, self.rows[child_level][child_level])
        e = self.residual(child_level, b, k0)
        child_metric = add_metric(metric, square(e, self.scale))
        self.saturated |= child_metric == MAX_METRIC
        record = pass_number - 1
        assert record == len(self.records)
        self.records.append(Record(path, b, k0, e >= 0, metric))
        return Entry(child_metric, child_level, record, k0)

    def full_path(self, entry):
        return self.records[entry.record].path | (entry.index << (4 * entry.level))

    def next_entry(self, entry):
        record = self.records[entry.record]
        sibling = next_sibling(record.k0, record.up, entry.index)
        if sibling is None:
            return None
        own = square(self.residual(entry.level, record.b, entry.index), self.scale)
        other = square(self.residual(entry.level, record.b, sibling), self.scale)
        assert other >= own, "Schnorr-Euchner order not monotone"
        metric = min(MAX_METRIC, entry.metric + other - own)
        assert metric == add_metric(record.parent_metric, other), "sibling metric recovery"
        self.saturated |= metric == MAX_METRIC
        return Entry(metric, entry.level, entry.record, sibling)

    def slice_from(self, metric, level, path, pass_number):
        while level > 0:
            child = self.best_child(metric, level, path, pass_number)
            metric, level = child.metric, child.level
            path |= child.index << (4 * level)
            pass_number += 1
        return metric, path, pass_number - 1

    def finish(self, metric, path, cap_flag, passes, ending):
        assert passes <= self.cap, "search took more passes than CAP"
        indices = [path_index(path, level) for level in range(LEVELS)]
        queue = self.queue
        return Decision(indices, pack_symbols(indices), metric, cap_flag, passes, ending,
                        queue.max_size, self.max_entries, queue.max_spill,
                        queue.max_heap_level, queue.drops, self.saturated,
                        queue.spilled, queue.extracted, queue.topped_up, int(queue.dropped))

    def run(self):
        queue = self.queue
        deepest = None
        for pass_number in range(1, self.cap + 1):
            left = self.cap - pass_number + 1

            # tree root
            if pass_number == 1:
                if left == ROOT_LEVEL:
                    metric, path, passes = self.slice_from(0, ROOT_LEVEL, 0, 1)
                    return self.finish(metric, path, 1, passes, "best")
                deepest = self.best_child(0, ROOT_LEVEL, 0, 1)
                queue.update(False, [deepest])
                self.max_entries = max(self.max_entries, queue.size() + len(queue.spill))
                continue

            # cap rules
            best = queue.smallest()
            if best.level == 0:
                return self.finish(best.metric, self.full_path(best), 0, pass_number, "leaf")
            if left == best.level:
                metric, path, passes = self.slice_from(best.metric, best.level,
                                                       self.full_path(best), pass_number)
                return self.finish(metric, path, 1, passes, "best")
            if left == max(deepest.level, 1):
                if deepest.level == 0:
                    return self.finish(deepest.metric, self.full_path(deepest), 1,
                                       pass_number, "deepest leaf")
                metric, path, passes = self.slice_from(deepest.metric, deepest.level,
                                                       self.full_path(deepest), pass_number)
                return self.finish(metric, path, 1, passes, "deepest")

            # ordinary expansion
            child = self.best_child(best.metric, best.level, self.full_path(best), pass_number)
            sibling = self.next_entry(best)
            if child.level < deepest.level:
                deepest = child
            queue.update(True, [child] if sibling is None else [child, sibling])
            self.max_entries = max(self.max_entries, queue.size() + len(queue.spill))
            assert self.max_entries <= pass_number

        raise AssertionError("the cap rules let a search run past CAP")


def search(rows, y, cap, scale, spill_depth=SPILL_DEPTH, structural=True):
    queue = StructuralHeap(spill_depth) if structural else PlainQueue()
    return Search(rows, y, cap, scale, queue).run()


def detect(rows, y, cap, scale, spill_depth=SPILL_DEPTH):
    decision = search(rows, y, cap, scale, spill_depth, structural=True)
    reference = search(rows, y, cap, scale, structural=False)
    if decision.drops == 0:
        assert decision.same_decision(reference), "structural heap and priority queue disagree"
        assert decision.passes == reference.passes and decision.ending == reference.ending
    return decision
