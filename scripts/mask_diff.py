#!/usr/bin/env python3
# By-layer mask comparison of two GDS files

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Outlines and markers, which no mask is made from
NOT_MASKS = {"BOUNDARY", "DIEAREA", "TEXT", "SRAMDRC"}
START = time.time()


def say(line):
    print(f"Mask diff: {line}", flush=True)


def fail(message):
    say(f"ERROR {message}")
    sys.exit(2)


def layer_names(platform):
    """Layer names by (layer, datatype), from the platform's layer properties and, for the
    layers that those leave unnamed, from the LEF/DEF layer map of its technology file."""
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    try:
        root = ElementTree.parse(properties).getroot()
        for entry in root.iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
        with open(technology) as file:
            text = file.read()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map in {platform}/KLayout: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name.replace(".", " ").replace("LABEL", "label").replace("PIN", "pin"))
    if not names:
        fail(f"no layer names in {properties}")
    return names


def layer_base(name):
    """The layer that a name belongs to, whatever its purpose (M4 for M4 drawing, M4 pin and M4 label)."""
    return name.split()[0].upper()


def is_mask(name, datatype):
    return datatype == 0 and layer_base(name) not in NOT_MASKS


def read(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    say(f"read {path}: {layout.cells()} cells, top {tops[0].name}, {time.time() - START:.0f} s")
    return layout


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def cell_signature(layout, cell, keys):
    """Everything that a cell holds itself: its shapes by layer, its texts and its child instances."""
    shapes = {}
    for key in keys:
        index = layout.find_layer(*key)
        if index is None or cell.shapes(index).is_empty():
            continue
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))
        shapes[key] = (db.Region(cell.shapes(index)), texts)
    children = sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.is_regular_array(),
                       str(inst.a), str(inst.b), inst.na, inst.nb) for inst in cell.each_inst())
    return shapes, children


def same_cell(first, second):
    shapes_a, children_a = first
    shapes_b, children_b = second
    if children_a != children_b or set(shapes_a) != set(shapes_b):
        return False
    for key, (region, texts) in shapes_a.items():
        other_region, other_texts = shapes_b[key]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


def via_cells(layout, names):
    """Cells that hold only metal and via shapes, with at least one via, and no instances."""
    vias = set()
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_top():
            continue
        used = [names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "?")
                for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if used and all(re.fullmatch(r"[MV]\d drawing", name) for name in used) \
                and any(name.startswith("V") for name in used):
            vias.add(cell.name)
    return vias


def placements(layout, vias):
    """Placed cells and vias of the top cell, each as a count of (cell, transformation)."""
    cells = collections.Counter()
    via_places = collections.Counter()
    top = layout.top_cells()[0]
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    for inst in top.each_inst():
        name = cell_names[inst.cell_index]
        if inst.is_regular_array() or inst.is_complex():
            key = (name, str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb)
        else:
            trans = inst.trans
            key = (name, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())
        (via_places if name in vias else cells)[key] += 1
    return cells, via_places


def placement_changes(base, fixed):
    """Added, removed, swapped in place (another cell at the same transformation) and moved instances."""
    removed = base - fixed
    added = fixed - base
    swapped = 0
    by_place = collections.defaultdict(list)
    for key, count in added.items():
        by_place[key[1:]].extend([key] * count)
    for key in list(removed.elements()):
        if by_place.get(key[1:]):
            other = by_place[key[1:]].pop()
            removed[key] -= 1
            added[other] -= 1
            swapped += 1
    removed = +removed
    added = +added
    moved = 0
    removed_cells = collections.Counter(key[0] for key in removed.elements())
    added_cells = collections.Counter(key[0] for key in added.elements())
    for name in removed_cells:
        moved += min(removed_cells[name], added_cells[name])
    return {"added": sum(added.values()) - moved, "removed": sum(removed.values()) - moved,
            "moved": moved, "swapped": swapped}


def flat_xor(base, fixed, keys, threads, tile):
    """Differences of each layer over the flattened top cells, merged, in tiles run in parallel."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = base.dbu
    top_a = base.top_cells()[0]
    top_b = fixed.top_cells()[0]
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", top_a.begin_shapes_rec(layer_index(base, key)))
        processor.input(f"b{number}", top_b.begin_shapes_rec(layer_index(fixed, key)))
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    return {key: region.merged() for key, region in outputs.items()}


def flat_texts(layout, key):
    """Every text of a layer over the flattened top cell, with its place."""
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    found = collections.Counter()
    shapes = layout.top_cells()[0].begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def text_layers(layout):
    """Layers that hold a text in any cell."""
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts)):
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
    return found


def names_list(text):
    return {name.strip().upper() for name in text.split(",") if name.strip()} if text else set()


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer over their flattened top "
                                                 "cells, and their cells and placements.")
    parser.add_argument("base")
    parser.add_argument("fixed")
    parser.add_argument("--allowed", help="comma-separated layers (M2,V2,M3) that may change; fail if another does")
    parser.add_argument("--expect-same", help="comma-separated layers that must not change")
    parser.add_argument("--layers", help="comma-separated layers to compare, all of them if not given")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail if a cell's definition or the placement of a cell differs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", "4")))
    parser.add_argument("--tile", type=float, default=30.0, help="tile edge in um")
    args = parser.parse_args()

    names = layer_names(args.platform)
    base = read(args.base)
    fixed = read(args.fixed)
    if abs(base.dbu - fixed.dbu) > 1e-12:
        fail(f"database units differ, {base.dbu} and {fixed.dbu} um")

    # Name every layer of either file
    keys = set()
    for layout in (base, fixed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        fail(f"layers not in the platform's layer map: {', '.join(unnamed)}")
    known = {layer_base(names[key]) for key in keys} | {layer_base(name) for name in names.values()}
    for option in (args.allowed, args.expect_same, args.layers):
        unknown = names_list(option) - known
        if unknown:
            fail(f"no such layer: {', '.join(sorted(unknown))}")

    if args.layers:
        keys = [key for key in keys if layer_base(names[key]) in names_list(args.layers)]

    # Compare each cell's own definition
    failures = []
    cells_a = {cell.name: cell for cell in base.each_cell() if not cell.is_top()}
    cells_b = {cell.name: cell for cell in fixed.each_cell() if not cell.is_top()}
    differing = sorted(name for name in set(cells_a) & set(cells_b)
                       if not same_cell(cell_signature(base, cells_a[name], keys),
                                        cell_signature(fixed, cells_b[name], keys)))
    only_base = sorted(set(cells_a) - set(cells_b))
    only_fixed = sorted(set(cells_b) - set(cells_a))
    say(f"cells: {len(cells_a)} in the base, {len(cells_b)} in the fixed layout, {len(differing)} defined differently, "
        f"{len(only_base)} only in the base, {len(only_fixed)} only in the fixed layout, {time.time() - START:.0f} s")
    for label, listed in (("defined differently", differing), ("only in the base", only_base),
                          ("only in the fixed layout", only_fixed)):
        for name in listed:
            say(f"  cell {name} {label}")
    if args.metal_only and (differing or only_base or only_fixed):
        failures.append("cells differ")

    # Compare the placements of the top cell
    vias = via_cells(base, names) | via_cells(fixed, names)
    places_a, vias_a = placements(base, vias)
    places_b, vias_b = placements(fixed, vias)
    placed_differently = 0
    for label, kept in (("cell instances", lambda name: not name.startswith("FILLER")),
                        ("fill cells", lambda name: name.startswith("FILLER"))):
        part_a = collections.Counter({key: count for key, count in places_a.items() if kept(key[0])})
        part_b = collections.Counter({key: count for key, count in places_b.items() if kept(key[0])})
        changes = placement_changes(part_a, part_b)
        differ = sum(changes.values())
        placed_differently += differ
        say(f"placement: {sum(part_a.values()):,} {label} in the base, {sum(part_b.values()):,} in the fixed layout, "
            f"{differ:,} differ ({changes['moved']:,} moved, {changes['swapped']:,} another cell in the same place, "
            f"{changes['added']:,} added, {changes['removed']:,} removed)")
    say(f"vias: {sum(vias_a.values()):,} via instances in the base, {sum(vias_b.values()):,} in the fixed layout, "
        f"{sum((vias_a - vias_b).values()):,} only in the base, {sum((vias_b - vias_a).values()):,} only in the fixed layout, "
        f"{time.time() - START:.0f} s")
    if args.metal_only and placed_differently:
        failures.append(f"{placed_differently} cell instances placed differently")

    # Compare each layer over the flattened top cells
    start = time.time()
    regions = flat_xor(base, fixed, keys, args.threads, args.tile)
    say(f"flat XOR of {len(keys)} layers in {time.time() - start:.0f} s, {args.threads} threads, {args.tile:g} um tiles")
    changed = []
    area_unit = base.dbu ** 2
    labeled = text_layers(base) | text_layers(fixed)
    say(f"  {'layer':<18} {'GDS':>7} {'shapes':>8} {'area (um2)':>12} {'texts':>6}")
    for key in keys:
        name = names[key]
        text_changes = 0
        if key in labeled:
            texts_a, texts_b = flat_texts(base, key), flat_texts(fixed, key)
            text_changes = sum((texts_a - texts_b).values()) + sum((texts_b - texts_a).values())
        region = regions[key]
        state = "changed" if region.count() or text_changes else "same"
        if state == "changed":
            changed.append(key)
        say(f"  {name:<18} {key[0]:>3}/{key[1]:<3} {region.count():>8,} {region.area() * area_unit:>12.3f} "
            f"{text_changes:>6} {state}")

    # Summarize by mask, then judge the allowed and the unchanged layers
    masks = [names[key] for key in changed if is_mask(names[key], key[1])]
    others = [names[key] for key in changed if not is_mask(names[key], key[1])]
    say(f"changed masks: {', '.join(name.split()[0] for name in masks) if masks else 'none'}; "
        f"other changed layers: {', '.join(others) if others else 'none'}")
    allowed = names_list(args.allowed)
    if args.allowed is not None:
        for key in changed:
            if layer_base(names[key]) not in allowed:
                failures.append(f"{names[key]} changed, outside the allowed layers")
    for key in changed:
        if layer_base(names[key]) in names_list(args.expect_same):
            failures.append(f"{names[key]} changed, expected the same")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"{'FAIL' if failures else 'PASS'} in {time.time() - START:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
