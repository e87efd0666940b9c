"""Checks of the reference model against hand-worked examples."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, make_generator
from kohuhu_model import (MAX_METRIC, Entry, PlainQueue, Search, StructuralHeap, detect,
                          next_sibling, pack_symbols, search, slice_index, square, value)


def diagonal_rows(diagonal):
    return [[diagonal if column == row else 0 for column in range(8)] for row in range(8)]


def sibling_order(k0, up):
    order = [k0]
    while True:
        following = next_sibling(k0, up, order[-1])
        if following is None:
            return order
        order.append(following)


def entry(key):
    return Entry(key >> 5, 3, key & 31, 0)


# Slicing

@pytest.mark.parametrize("b, expected", [
    (0, 8), (-1, 7), (19, 8), (20, 9), (-20, 7), (-21, 6),
    (139, 14), (140, 15), (141, 15), (-140, 1), (-141, 0),
    (4_000_000, 15), (-4_000_000, 0),
])
def test_slice_thresholds(b, expected):
    assert slice_index(b, 10) == expected


def test_slice_is_nearest_symbol():
    for diagonal in (1, 3, 10, 517):
        for b in range(-18 * diagonal, 18 * diagonal + 1):
            nearest = min(range(16), key=lambda k: (abs(b - diagonal * value(k)), -k))
            assert slice_index(b, diagonal) == nearest


# Schnorr-Euchner order

def test_order_from_14_up():
    assert sibling_order(14, True) == [14, 15, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0]


def test_order_from_5_down():
    assert sibling_order(5, False) == [5, 4, 6, 3, 7, 2, 8, 1, 9, 0, 10, 11, 12, 13, 14, 15]


@pytest.mark.parametrize("k0, up", [(0, False), (0, True), (15, True), (15, False)])
def test_order_from_the_edges(k0, up):
    expected = list(range(16)) if k0 == 0 else list(range(15, -1, -1))
    assert sibling_order(k0, up) == expected


def test_order_alternates_and_covers_all():
    for k0 in range(16):
        for up in (False, True):
            order = sibling_order(k0, up)
            assert sorted(order) == list(range(16))
            low = high = k0
            go_up = up
            for following in order[1:]:
                if (go_up and high < 15) or low == 0:
                    high += 1
                    assert following == high
                else:
                    low -= 1
                    assert following == low
                go_up = not go_up


def test_sibling_metrics_never_decrease_along_the_order():
    rows = diagonal_rows(7)
    for b in range(-130, 131):
        context = Search(rows, [0] * 7 + [b], 24, 0, PlainQueue())
        node = context.best_child(0, 8, 0, 1)
        metrics = []
        while node is not None:
            metrics.append(node.metric)
            node = context.next_entry(node)
        assert len(metrics) == 16
        assert metrics == sorted(metrics)


# Metrics

def level7_node(y7, diagonal, scale):
    rows = diagonal_rows(diagonal)
    y = [0] * 7 + [y7]
    context = Search(rows, y, 24, scale, PlainQueue())
    return context, context.best_child(0, 8, 0, 1)


def test_square_clamps_and_scales():
    assert square(32767, 0) == 32767 ** 2
    assert square(-40000, 0) == 32767 ** 2
    assert square(1000, 4) == 62500
    assert square(-7, 2) == 12


def test_sibling_metric_without_saturation():
    # b = 30000, k0 = 15 (e = 15000), first sibling 14 (e = 17000)
    context, node = level7_node(30000, 1000, 10)
    assert (node.index, node.metric) == (15, 219726)
    sibling = context.next_entry(node)
    assert (sibling.index, sibling.metric) == (14, 282226)


def test_sibling_metric_saturates_from_an_open_node():
    context, node = level7_node(30000, 1000, 8)
    assert node.metric == 878906
    sibling = context.next_entry(node)
    assert (sibling.index, sibling.metric) == (14, MAX_METRIC)


def test_sibling_metric_of_a_saturated_node():
    context, node = level7_node(30000, 1000, 0)
    assert node.metric == MAX_METRIC
    sibling = context.next_entry(node)
    assert (sibling.index, sibling.metric) == (14, MAX_METRIC)
    third = context.next_entry(sibling)
    assert (third.index, third.metric) == (13, MAX_METRIC)


# Heap and spill store

def keys(heap):
    return {slot: heap.slots[slot].key for slot in range(1, 32) if heap.slots[slot] is not None}


def test_descent_places_left_on_a_tie_then_right():
    heap = StructuralHeap(spill_depth=1)
    heap.update(False, [entry(20), entry(10)])
    assert keys(heap) == {1: 10, 2: 20}
    heap.update(False, [entry(30)])
    assert keys(heap) == {1: 10, 2: 20, 3: 30}
    heap.update(False, [entry(5)])
    assert keys(heap) == {1: 5, 2: 10, 3: 30, 4: 20}


def test_descent_spills_and_drops_the_largest():
    heap = StructuralHeap(spill_depth=1)
    for slot, key in zip((1, 2, 4, 8, 16), (2, 3, 4, 5, 6)):
        heap.slots[slot] = entry(key)

    heap.update(True, [entry(101), entry(100)])
    assert keys(heap) == {1: 3, 2: 4, 4: 5, 8: 6, 16: 100}
    assert [item.key for item in heap.spill] == [101]
    assert heap.drops == 0

    heap.update(True, [entry(103), entry(102)])
    assert keys(heap) == {1: 4, 2: 5, 4: 6, 8: 100, 16: 102}
    assert [item.key for item in heap.spill] == [101]
    assert heap.drops == 1


def test_single_new_entry_is_topped_up_from_the_spill():
    heap = StructuralHeap(spill_depth=2)
    heap.slots[1] = entry(2)
    heap.spill = [entry(50), entry(60)]
    heap.update(True, [entry(7)])
    assert keys(heap) == {1: 7, 2: 50}
    assert [item.key for item in heap.spill] == [60]


def test_extraction_from_the_spill_keeps_the_root():
    heap = StructuralHeap(spill_depth=2)
    heap.slots[1] = entry(40)
    heap.spill = [entry(30)]
    assert heap.smallest().key == 30
    heap.update(True, [entry(35), entry(45)])
    assert keys(heap) == {1: 35, 2: 40, 4: 45}
    assert heap.spill == []


def test_spill_counters():
    heap = StructuralHeap(spill_depth=1)
    for slot, key in zip((1, 2, 4, 8, 16), (2, 3, 4, 5, 6)):
        heap.slots[slot] = entry(key)
    heap.update(True, [entry(101), entry(100)])
    heap.update(True, [entry(103), entry(102)])
    assert (heap.spilled, heap.extracted, heap.topped_up, heap.drops) == (2, 0, 0, 1)

    heap = StructuralHeap(spill_depth=2)
    heap.slots[1] = entry(40)
    heap.spill = [entry(30), entry(50)]
    heap.update(True, [entry(35)])
    assert (heap.spilled, heap.extracted, heap.topped_up, heap.drops) == (0, 1, 1, 0)
    assert heap.spill == []


# Search

def test_cap8_is_a_pure_slice():
    indices = [3, 15, 0, 8, 7, 12, 1, 9]
    rows = diagonal_rows(100)
    y = [100 * value(k) + 7 for k in indices]
    result = search(rows, y, 8, 2)
    assert result.indices == indices
    assert (result.metric, result.cap_flag, result.passes, result.ending) == (96, 1, 8, "best")


def test_cap8_slice_matches_a_direct_slicer():
    generator = make_generator(7)
    for _ in range(50):
        channel = Channel(generator)
        _, y = channel.receive(generator, 10)
        rows = channel.rows
        metric, path = 0, [0] * 8
        for level in range(7, -1, -1):
            b = y[level] - sum(rows[level][j] * value(path[j]) for j in range(level + 1, 8))
            path[level] = min(15, max(0, b // (2 * rows[level][level]) + 8))
            metric = min(MAX_METRIC, metric + square(b - rows[level][level] * value(path[level]), 3))
        result = search(rows, y, 8, 3)
        assert (result.indices, result.metric, result.cap_flag) == (path, metric, 1)


def test_clean_channel_ends_by_leaf_in_nine_passes():
    indices = [0, 1, 2, 3, 12, 13, 14, 15]
    y = [100 * value(k) - 5 for k in indices]
    result = detect(diagonal_rows(100), y, 24, 0)
    assert result.indices == indices
    assert (result.metric, result.cap_flag, result.passes, result.ending) == (200, 0, 9, "leaf")


def offset_vector(indices, offsets):
    return [100 * value(k) + offset for k, offset in zip(indices, offsets)]


def test_deepest_node_rule_slices_after_a_jump_of_two_levels():
    # level 3 lies beyond the constellation, so once its node exists every level-7 to
    # level-4 sibling is smaller and the best node sits three levels above it
    indices = [4, 9, 2, 0, 11, 6, 13, 8]
    y = offset_vector(indices, [5] * 8)
    y[3] = 1800
    result = detect(diagonal_rows(100), y, 9, 0)
    assert result.indices == [4, 9, 2, 15, 11, 6, 13, 8]
    assert (result.metric, result.cap_flag, result.passes, result.ending) == (90175, 1, 9, "deepest")


def test_best_node_rule_slices_after_a_jump_of_one_level():
    indices = [4, 9, 2, 0, 11, 6, 13, 8]
    y = offset_vector(indices, [5, 5, 5, 5, 95, 5, 5, 5])
    y[3] = 1800
    result = detect(diagonal_rows(100), y, 9, 0)
    assert result.indices == [4, 9, 2, 15, 12, 6, 13, 8]
    assert (result.metric, result.cap_flag, result.passes, result.ending) == (101175, 1, 9, "best")


def test_deepest_leaf_is_returned_on_the_last_pass():
    indices = [4, 9, 2, 0, 11, 6, 13, 8]
    y = offset_vector(indices, [5] * 8)
    y[0] = -1800
    result = detect(diagonal_rows(100), y, 9, 0)
    assert result.indices == [0, 9, 2, 0, 11, 6, 13, 8]
    assert (result.metric, result.cap_flag, result.passes, result.ending) == (90175, 1, 9, "deepest leaf")


def test_packing():
    assert pack_symbols([1, 2, 3, 4, 5, 6, 7, 8]) == 0x84736251
    result = search(diagonal_rows(100), [100 * value(k) for k in [1, 2, 3, 4, 5, 6, 7, 8]], 24, 0)
    assert result.expected_word(0x5A) == 0x0000000084736251_5A


@pytest.mark.parametrize("snr_db", [0, 12, 24, 36])
def test_structural_heap_agrees_with_a_priority_queue(snr_db):
    generator = make_generator(100 + snr_db)
    endings = set()
    for _ in range(40):
        channel = Channel(generator)
        _, y = channel.receive(generator, snr_db)
        for cap in range(8, 25):
            result = detect(channel.rows, y, cap, 6, spill_depth=64)
            assert result.passes <= cap
            assert result.cap_flag == (result.ending != "leaf")
            if result.ending in ("best", "deepest", "deepest leaf"):
                assert result.passes == cap
            endings.add(result.ending)
    assert "best" in endings
    assert "leaf" in endings or snr_db < 20


# Independent search with a plain list, full sibling orders and parent metrics

def reference_search(rows, y, cap, scale):
    def child_of(parent, pass_number):
        level = parent["level"] - 1
        path = parent["path"]
        diagonal = rows[level][level]
        b = y[level] - sum(rows[level][j] * value(path[j]) for j in range(level + 1, 8))
        k0 = min(15, max(0, b // (2 * diagonal) + 8))
        order = [k0]
        low = high = k0
        go_up = b - diagonal * value(k0) >= 0
        while len(order) < 16:
            if (go_up and high < 15) or low == 0:
                high += 1
                order.append(high)
            else:
                low -= 1
                order.append(low)
            go_up = not go_up
        squares = [min(abs(b - diagonal * value(k)), 32767) ** 2 >> scale for k in order]
        return node_at(parent["metric"], level, path, order, squares, 0, pass_number - 1)

    def node_at(parent_metric, level, path, order, squares, position, record):
        path = list(path)
        path[level] = order[position]
        return {"metric": min(MAX_METRIC, parent_metric + squares[position]), "level": level,
                "path": path, "order": order, "squares": squares, "position": position,
                "parent_metric": parent_metric, "record": record}

    root = {"metric": 0, "level": 8, "path": [0] * 8}
    deepest = root
    open_nodes = []
    for pass_number in range(1, cap + 1):
        left = cap - pass_number + 1
        if pass_number == 1:
            best = root
        else:
            best = min(open_nodes, key=lambda node: (node["metric"], node["record"]))
        if best["level"] == 0:
            return best["path"], best["metric"], 0, pass_number
        if left in (best["level"], max(deepest["level"], 1)):
            node = best if left == best["level"] else deepest
            passes = pass_number + max(node["level"], 1) - 1
            while node["level"] > 0:
                node = child_of(node, pass_number)
            return node["path"], node["metric"], 1, passes
        if best is not root:
            open_nodes.remove(best)
            if best["position"] < 15:
                open_nodes.append(node_at(best["parent_metric"], best["level"], best["path"],
                                          best["order"], best["squares"], best["position"] + 1,
                                          best["record"]))
        child = child_of(best, pass_number)
        open_nodes.append(child)
        if child["level"] < deepest["level"]:
            deepest = child
    raise AssertionError("reference search ran past CAP")


@pytest.mark.parametrize("snr_db", [2, 16, 30])
def test_model_agrees_with_an_independent_search(snr_db):
    generator = make_generator(300 + snr_db)
    for _ in range(25):
        channel = Channel(generator)
        _, y = channel.receive(generator, snr_db)
        for cap in (8, 9, 10, 11, 14, 17, 20, 24):
            result = search(channel.rows, y, cap, 5, spill_depth=64)
            expected = reference_search(channel.rows, y, cap, 5)
            assert (result.indices, result.metric, result.cap_flag, result.passes) == expected


# Drop flag

def test_drop_flag_stays_set_after_the_drop():
    heap = StructuralHeap(spill_depth=1)
    for slot, key in zip((1, 2, 4, 8, 16), (2, 3, 4, 5, 6)):
        heap.slots[slot] = entry(key)

    heap.update(True, [entry(101), entry(100)])
    assert (heap.drops, heap.dropped) == (0, False)
    heap.update(True, [entry(103), entry(102)])
    assert (heap.drops, heap.dropped) == (1, True)
    heap.update(True, [entry(7)])
    assert (heap.drops, heap.dropped) == (1, True)


# A 0 dB vector whose search drops one entry at SPILL_DEPTH 4 and still
# extracts its leaf at pass 23, so the drop flag is set with the cap flag clear.
DROPPING_LEAF_ROWS = [
    [344, 69, 101, -52, 0, 114, -8, 144],
    [0, 205, 73, 132, -191, -38, -45, 169],
    [0, 0, 266, -157, 63, 4, 15, 43],
    [0, 0, 0, 263, -55, -125, -115, -31],
    [0, 0, 0, 0, 274, 34, 68, 37],
    [0, 0, 0, 0, 0, 125, 34, 67],
    [0, 0, 0, 0, 0, 0, 254, -147],
    [0, 0, 0, 0, 0, 0, 0, 185],
]
DROPPING_LEAF_Y = [2212, 767, 837, 2505, 1060, 699, -648, 2005]


def test_drop_flag_without_the_cap_flag():
    result = detect(DROPPING_LEAF_ROWS, DROPPING_LEAF_Y, 24, 6)
    assert (result.ending, result.passes, result.cap_flag) == ("leaf", 23, 0)
    assert (result.drops, result.drop_flag) == (1, 1)
    assert result.indices == [10, 0, 12, 14, 8, 7, 10, 13]
    assert result.expected_word(0x21) == 0x8AA_DEAC708A_21

    roomy = search(DROPPING_LEAF_ROWS, DROPPING_LEAF_Y, 24, 6, spill_depth=64)
    assert (roomy.drops, roomy.drop_flag) == (0, 0)
    plain = search(DROPPING_LEAF_ROWS, DROPPING_LEAF_Y, 24, 6, structural=False)
    assert (plain.drops, plain.drop_flag) == (0, 0)


def test_drop_flag_marks_exactly_the_searches_that_drop():
    generator = make_generator(604)
    outcomes = {}
    for _ in range(300):
        channel = Channel(generator)
        _, y = channel.receive(generator, 4)
        result = detect(channel.rows, y, 24, 6)
        assert result.drop_flag == (result.drops > 0)
        assert result.expected_word(0) >> 61 == 0
        outcomes[result.cap_flag, result.drop_flag] = outcomes.get((result.cap_flag, result.drop_flag), 0) + 1
    assert outcomes == {(1, 0): 266, (0, 0): 30, (1, 1): 4}
