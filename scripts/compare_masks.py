#!/usr/bin/env python3
"""Compares the masks of two GDS streams of the block and fails if a base layer differs."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

DEFAULT_LYT = Path(__file__).resolve().parent.parent / "build/platform/asap7.lyt"

# Layers that a metal-only ECO must leave alone, named as the layer map names
# them. V0 is the contact between the local interconnect and M1. Only the
# cells draw it, because the router's lowest cut layer is V1, so it is a base
# layer here.
BASE_LAYERS = (
    "well", "P_SUB", "fin", "Active", "Nselect", "Pselect", "SDT", "LVT", "SLVT",
    "SRAMVT", "SRAMDRC", "Gate", "GATE", "Dummy", "GCut", "LIG", "LISD", "V0",
    "BOUNDARY", "COMP", "TEXT", "DIEAREA", "Die Area",
)

# The cells draw M1 too, but the router wires on M1 as well, so M1 may change
# in a metal-only ECO and is a routing layer in the XOR. The cells' own M1 is
# covered by the checks of cell references and cell masters below, which
# fail on any change to a placed cell or to its layout.
ROUTING_LAYERS = tuple(f"M{level}" for level in range(1, 8)) + tuple(f"V{level}" for level in range(1, 8))

PURPOSES = ("drawing", "pin", "PIN", "label", "net", "blockage")


def layer_names(lyt_path):
    """Names of each (layer, datatype) in the technology's layer map and layer properties."""
    names = {}

    def add(layer, datatype, name):
        names.setdefault((int(layer), int(datatype)), set()).add(name)

    technology = ElementTree.parse(lyt_path).getroot()
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            add(layer, datatype, name.split(".")[0])

    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise ValueError(f"{lyt_path} names no layer properties file")
    properties = ElementTree.parse(Path(lyt_path).parent / properties_file).getroot()
    purpose = "|".join(PURPOSES)
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
        title = re.fullmatch(rf"\s*\d+\s*/\s*\d+\s+(.+?)(?:\s+(?:{purpose}))?\s*", entry.findtext("name") or "")
        if source and title:
            add(source.group(1), source.group(2), title.group(1))
    return names


def classify(names):
    if names & set(BASE_LAYERS):
        return "base"
    if names & set(ROUTING_LAYERS):
        return "routing"
    return "unclassified"


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area += obj


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    return layout


def used_layers(layout):
    found = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def xor_areas(reference, revised, layers, threads, tile):
    """XOR area of the merged, flattened top cells on each layer, in dbu squared."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = reference.dbu
    processor.frame = reference.top_cell().dbbox() + revised.top_cell().dbbox()
    sums = {}
    for number, (layer, datatype) in enumerate(sorted(layers)):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"a{number}", reference, reference.top_cell().cell_index(), reference.layer(info))
        processor.input(f"b{number}", revised, revised.top_cell().cell_index(), revised.layer(info))
        sums[(layer, datatype)] = AreaSum()
        processor.output(f"o{number}", sums[(layer, datatype)])
        processor.queue(f"_output(o{number}, ((a{number} ^ b{number}) & _tile).area)")
    processor.execute("compare_masks")
    return {key: receiver.area for key, receiver in sums.items()}


def flat_texts(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return Counter()
    return Counter((text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each())


def text_layers(layout):
    found = set()
    for index in layout.layer_indexes():
        if any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell()):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def text_differences(reference, revised, layers):
    counts = {}
    for layer in layers:
        before = flat_texts(reference, reference.top_cell(), layer)
        after = flat_texts(revised, revised.top_cell(), layer)
        counts[layer] = sum(((before - after) + (after - before)).values())
    return counts


def wiring_cells(layout, classes):
    """Cells below the top that hold only routing shapes, such as the router's vias."""
    found = set()
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_empty():
            continue
        kinds = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                kinds.add(classes.get((info.layer, info.datatype), "unclassified"))
        if kinds == {"routing"}:
            found.add(cell.name)
    return found


def placements(layout, wiring):
    """Every instance in the top cell of a cell that is not a wiring cell."""
    found = Counter()
    top = layout.top_cell().cell_index()
    for cell in layout.each_cell():
        if cell.name in wiring:
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() != top:
                continue
            instance = parent.child_inst()
            array = ()
            if instance.is_regular_array():
                array = (str(instance.a), str(instance.b), instance.na, instance.nb)
            found[(cell.name, str(instance.dcplx_trans)) + array] += 1
    return found


def cell_content(layout, name):
    content = {}
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        texts = db.Texts(cell.begin_shapes_rec(index))
        if region.is_empty() and texts.is_empty():
            continue
        info = layout.get_info(index)
        content[(info.layer, info.datatype)] = (region, Counter((t.string, t.x, t.y) for t in texts.each()))
    return content


def changed_masters(reference, revised, names):
    changed = []
    for name in sorted(names):
        before = cell_content(reference, name)
        after = cell_content(revised, name)
        empty = (db.Region(), Counter())
        for layer in set(before) | set(after):
            region_before, texts_before = before.get(layer, empty)
            region_after, texts_after = after.get(layer, empty)
            if not (region_before ^ region_after).is_empty() or texts_before != texts_after:
                changed.append(name)
                break
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS of the released layout")
    parser.add_argument("revised", help="GDS of the metal-only ECO")
    parser.add_argument("--lyt", default=str(DEFAULT_LYT), help="KLayout technology with the layer map")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("MASK_THREADS", 4)),
                        help="threads of the XOR (MASK_THREADS, 4 when unset)")
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        names = layer_names(args.lyt)
        reference = read_layout(args.reference)
        revised = read_layout(args.revised)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"compare_masks: FAIL, cannot compare: {error}")
        return 2
    if abs(reference.dbu - revised.dbu) > 1e-12:
        print(f"compare_masks: FAIL, cannot compare: database units {reference.dbu} and {revised.dbu}")
        return 2
    print(f"compare_masks: read both layouts in {time.monotonic() - start:.1f} s")

    # layer by layer
    layers = used_layers(reference) | used_layers(revised)
    classes = {layer: classify(names.get(layer, set())) for layer in layers}
    areas = xor_areas(reference, revised, layers, args.threads, args.tile)
    texts = text_differences(reference, revised, text_layers(reference) | text_layers(revised))
    print(f"compare_masks: XOR of {len(layers)} layers done at {time.monotonic() - start:.1f} s")

    # cell references and masters
    base_items = []
    if reference.top_cell().name != revised.top_cell().name:
        base_items.append(f"top cell {reference.top_cell().name} became {revised.top_cell().name}")
    wiring = wiring_cells(reference, classes) & wiring_cells(revised, classes)
    before = placements(reference, wiring)
    after = placements(revised, wiring)
    removed = before - after
    added = after - before
    if removed or added:
        base_items.append(f"cell references: {sum(removed.values())} removed, {sum(added.values())} added")
        for label, changes in (("removed", removed), ("added", added)):
            for placement in sorted(changes)[:5]:
                print(f"compare_masks: {label} {placement[0]} at {placement[1]}")
    common = {placement[0] for placement in before} & {placement[0] for placement in after}
    changed = changed_masters(reference, revised, common)
    if changed:
        base_items.append(f"cell masters changed: {', '.join(changed[:10])}")
    print(f"compare_masks: {sum(before.values())} placed cells in {args.reference}, "
          f"{sum(after.values())} in {args.revised}, {len(common)} masters compared")

    # report
    area_unit = reference.dbu ** 2
    differing = sorted(layer for layer in layers if areas[layer] or texts.get(layer))
    print(f"{'layer':<9} {'name':<12} {'class':<13} {'XOR area (um2)':>15} {'texts':>7}")
    for layer in differing:
        label = f"{layer[0]}/{layer[1]}"
        name = "/".join(sorted(names.get(layer, {"?"})))
        print(f"{label:<9} {name:<12} {classes[layer]:<13} {areas[layer] * area_unit:>15.4f} {texts.get(layer, 0):>7}")
    for item in base_items:
        print(f"{'cells':<9} {'':<12} {'base':<13} {item}")
    unnamed = sorted(layer for layer in layers if classes[layer] == "unclassified" and layer not in differing)
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        print(f"compare_masks: unclassified layers, identical here: {listed}")

    failing = [f"{layer}/{datatype}" for layer, datatype in differing if classes[(layer, datatype)] != "routing"]
    if base_items:
        failing.append("cells")
    elapsed = time.monotonic() - start
    if failing:
        print(f"compare_masks: FAIL, base layers differ ({', '.join(failing)}) in {elapsed:.1f} s")
        return 1
    if differing:
        print(f"compare_masks: PASS, only routing layers differ ({len(differing)}) in {elapsed:.1f} s")
    else:
        print(f"compare_masks: PASS, identical masks in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
